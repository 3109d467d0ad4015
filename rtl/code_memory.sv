// Code memory of four 256 x 128 macros, shared by its clients on the slot schedule.
module code_memory (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,
    input  logic         trk_req,
    input  logic [9:0]   trk_addr,
    output logic [127:0] trk_rdata,
    output logic         trk_rvalid,
    input  logic         acq_req,
    input  logic [9:0]   acq_addr,
    output logic [127:0] acq_rdata,
    output logic         acq_rvalid,
    input  logic         lfr_req,
    input  logic [9:0]   lfr_addr,
    output logic [127:0] lfr_rdata,
    output logic         lfr_rvalid,
    input  logic         lfw_req,
    input  logic [9:0]   lfw_addr,
    input  logic [127:0] lfw_wdata,
    input  logic         mrd_req,
    input  logic [9:0]   mrd_addr,
    output logic [127:0] mrd_rdata,
    output logic         mrd_rvalid,
    input  logic         mwr_req,
    input  logic [9:0]   mwr_addr,
    input  logic [127:0] mwr_wdata,
    input  logic         load_req,
    input  logic [9:0]   load_addr,
    input  logic [127:0] load_wdata
);

    localparam int TRK = 0;
    localparam int ACQ = 1;
    localparam int LFR = 2;
    localparam int MRD = 3;

    logic         access_req;
    logic         access_write;
    logic [9:0]   access_addr;
    logic [127:0] access_wdata;
    logic [3:0]   access_client;
    logic [127:0] macro_rdata [4];
    logic [3:0]   read_client;
    logic [1:0]   read_macro;
    logic         read_return;     // read_client is not zero
    logic         read_clk;
    logic [127:0] read_data;

    // SLOT SCHEDULE
    always_comb begin
        access_req = 1'b0;
        access_write = 1'b0;
        access_addr = load_addr;
        access_wdata = load_wdata;
        access_client = 4'd0;
        case (slot_cycle)
            4'd0, 4'd1, 4'd2, 4'd3: begin
                access_req = trk_req;
                access_addr = trk_addr;
                access_client[TRK] = 1'b1;
            end
            4'd4, 4'd5, 4'd6, 4'd7: begin
                access_req = acq_req;
                access_addr = acq_addr;
                access_client[ACQ] = 1'b1;
            end
            4'd8: begin
                access_req = lfr_req;
                access_addr = lfr_addr;
                access_client[LFR] = 1'b1;
            end
            4'd9: begin
                access_req = lfw_req;
                access_write = 1'b1;
                access_addr = lfw_addr;
                access_wdata = lfw_wdata;
            end
            4'd10: begin
                access_req = mrd_req;
                access_addr = mrd_addr;
                access_client[MRD] = 1'b1;
            end
            4'd11: begin
                access_req = mwr_req;
                access_write = 1'b1;
                access_addr = mwr_addr;
                access_wdata = mwr_wdata;
            end
            default: begin
                access_req = load_req;
                access_write = 1'b1;
            end
        endcase
    end

    // MACROS
    for (genvar m = 0; m < 4; m++) begin : g_macro
        sram_256x128 u_sram (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (access_req & (access_addr[9:8] == 2'(m))),
            .write      (access_write),
            .address    (access_addr[7:0]),
            .write_data (access_wdata),
            .read_data  (macro_rdata[m])
        );
    end

    // READ RETURN
    // Read data is registered once after the macro, so it arrives two cycles after the request.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_client <= 4'd0;
            read_macro <= 2'd0;
            read_return <= 1'b0;
        end else begin
            read_client <= (access_req & !access_write) ? access_client : 4'd0;
            read_macro <= access_addr[9:8];
            read_return <= access_req & !access_write;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_rvalid <= 1'b0;
            acq_rvalid <= 1'b0;
            lfr_rvalid <= 1'b0;
            mrd_rvalid <= 1'b0;
        end else begin
            trk_rvalid <= read_client[TRK];
            acq_rvalid <= read_client[ACQ];
            lfr_rvalid <= read_client[LFR];
            mrd_rvalid <= read_client[MRD];
        end
    end

    // Every read cycle has a client, so the return flag is the gate enable of the data register
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_return),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_rdata[read_macro];
    end

    assign trk_rdata = read_data;
    assign acq_rdata = read_data;
    assign lfr_rdata = read_data;
    assign mrd_rdata = read_data;

endmodule
