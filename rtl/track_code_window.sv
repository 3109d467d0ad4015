// Three-chip code window of the next channel, read through the tracking code memory client.
module track_code_window (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   slot_cycle,

    input  logic         lead_fetch,
    input  logic [13:0]  lead_chip,
    input  logic         lead_half,
    input  logic [1:0]   lead_system,
    input  logic [4:0]   lead_e1_slot,
    input  logic [13:0]  lead_weil_w,
    input  logic [13:0]  lead_point_p,

    output logic         trk_code_req,
    output logic [9:0]   trk_code_addr,
    input  logic [127:0] trk_code_rdata,
    input  logic         trk_code_rvalid,

    output logic [2:0]   window
);

    localparam logic [14:0] E1_LENGTH = 15'd4092;
    localparam logic [14:0] WEIL_LENGTH = 15'd10230;
    localparam logic [14:0] L1C_PRIME = 15'd10223;
    localparam logic [14:0] B1C_PRIME = 15'd10243;
    localparam logic [6:0]  L1C_INSERT = 7'b0010110;   // chip i at bit i

    // CHIP NUMBERS
    // The window starts one chip early when the block starts in the first half of a chip,
    // so three chips always cover every replica of the 64 samples.
    logic [14:0] last_1;            // code length minus one
    logic [14:0] rest_1;            // code length minus two
    logic [14:0] prime_1;
    logic [1:0]  system_1;
    logic [4:0]  slot_1;
    logic [13:0] weil_w_1;
    logic [14:0] point_m1_1;
    logic [14:0] base_1;

    always_ff @(posedge clk) begin
        system_1 <= lead_system;
        slot_1 <= lead_e1_slot;
        weil_w_1 <= lead_weil_w;
        point_m1_1 <= {1'b0, lead_point_p} - 15'd1;
        last_1 <= ((lead_system == 2'd0) ? E1_LENGTH : WEIL_LENGTH) - 15'd1;
        rest_1 <= ((lead_system == 2'd0) ? E1_LENGTH : WEIL_LENGTH) - 15'd2;
        prime_1 <= (lead_system == 2'd1) ? L1C_PRIME : B1C_PRIME;
        if (lead_half) begin
            base_1 <= {1'b0, lead_chip};
        end else if (lead_chip == 14'd0) begin
            base_1 <= ((lead_system == 2'd0) ? E1_LENGTH : WEIL_LENGTH) - 15'd1;
        end else begin
            base_1 <= {1'b0, lead_chip} - 15'd1;
        end
    end

    logic [14:0] prime_2;
    logic [1:0]  system_2;
    logic [4:0]  slot_2;
    logic [13:0] weil_w_2;
    logic [14:0] point_m1_2;
    logic [14:0] chip_2 [3];

    always_ff @(posedge clk) begin
        prime_2 <= prime_1;
        system_2 <= system_1;
        slot_2 <= slot_1;
        weil_w_2 <= weil_w_1;
        point_m1_2 <= point_m1_1;
        chip_2[0] <= base_1;
        chip_2[1] <= (base_1 == last_1) ? 15'd0 : base_1 + 15'd1;
        chip_2[2] <= (base_1 >= rest_1) ? base_1 - rest_1 : base_1 + 15'd2;
    end

    // SEQUENCE INDICES
    logic [14:0] prime_3;
    logic [1:0]  system_3;
    logic [4:0]  slot_3;
    logic [13:0] weil_w_3;
    logic [14:0] point_m1_3;
    logic [14:0] chip_3 [3];
    logic [14:0] before_3 [3];
    logic [15:0] offset_3 [3];
    logic [14:0] shifted_3 [3];

    always_ff @(posedge clk) begin
        prime_3 <= prime_2;
        system_3 <= system_2;
        slot_3 <= slot_2;
        weil_w_3 <= weil_w_2;
        point_m1_3 <= point_m1_2;
        for (int i = 0; i < 3; i++) begin
            chip_3[i] <= chip_2[i];
            before_3[i] <= chip_2[i] - 15'd7;
            offset_3[i] <= {1'b0, chip_2[i]} - {1'b0, point_m1_2};
            shifted_3[i] <= chip_2[i] + point_m1_2;
        end
    end

    // Inserted chips take the index of the first chip after the insertion, so the
    // three indices stay within one short run and two word reads cover them.
    logic [14:0] prime_4;
    logic [1:0]  system_4;
    logic [4:0]  slot_4;
    logic [13:0] weil_w_4;
    logic [14:0] index_4 [3];
    logic [2:0]  insert_4;
    logic [2:0]  insert_bit_4;

    always_ff @(posedge clk) begin
        prime_4 <= prime_3;
        system_4 <= system_3;
        slot_4 <= slot_3;
        weil_w_4 <= weil_w_3;
        for (int i = 0; i < 3; i++) begin
            insert_4[i] <= 1'b0;
            insert_bit_4[i] <= 1'b0;
            case (system_3)
                2'd1: begin
                    if (offset_3[i][15]) begin
                        index_4[i] <= chip_3[i];
                    end else if (offset_3[i] >= 16'd7) begin
                        index_4[i] <= before_3[i];
                    end else begin
                        index_4[i] <= point_m1_3;
                        insert_4[i] <= 1'b1;
                        insert_bit_4[i] <= L1C_INSERT[offset_3[i][2:0]];
                    end
                end
                2'd2: begin
                    index_4[i] <= (shifted_3[i] >= B1C_PRIME) ? shifted_3[i] - B1C_PRIME : shifted_3[i];
                end
                default: begin
                    index_4[i] <= chip_3[i];
                end
            endcase
        end
    end

    logic [14:0] prime_5;
    logic [1:0]  system_5;
    logic [4:0]  slot_5;
    logic [14:0] index_5 [3];
    logic [14:0] partner_5 [3];
    logic [2:0]  insert_5;
    logic [2:0]  insert_bit_5;

    always_ff @(posedge clk) begin
        prime_5 <= prime_4;
        system_5 <= system_4;
        slot_5 <= slot_4;
        insert_5 <= insert_4;
        insert_bit_5 <= insert_bit_4;
        for (int i = 0; i < 3; i++) begin
            index_5[i] <= index_4[i];
            partner_5[i] <= index_4[i] + {1'b0, weil_w_4};
        end
    end

    // BIT POSITIONS
    logic [1:0]  system_6;
    logic [4:0]  slot_6;
    logic [14:0] first_6 [3];
    logic [14:0] second_6 [3];
    logic [2:0]  insert_6;
    logic [2:0]  insert_bit_6;

    always_ff @(posedge clk) begin
        system_6 <= system_5;
        slot_6 <= slot_5;
        insert_6 <= insert_5;
        insert_bit_6 <= insert_bit_5;
        for (int i = 0; i < 3; i++) begin
            first_6[i] <= (system_5 == 2'd2) ? index_5[i] + L1C_PRIME : index_5[i];
            second_6[i] <= (partner_5[i] >= prime_5) ? partner_5[i] - prime_5 : partner_5[i];
        end
    end

    // WORD ADDRESSES
    logic [9:0] address_7 [4];
    logic       weil_7;
    logic [6:0] first_bit_7 [3];
    logic [6:0] second_bit_7 [3];
    logic [2:0] first_upper_7;
    logic [2:0] second_upper_7;
    logic [2:0] insert_7;
    logic [2:0] insert_bit_7;
    logic [14:0] second_abs_6 [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            second_abs_6[i] = (system_6 == 2'd2) ? second_6[i] + L1C_PRIME : second_6[i];
        end
    end

    always_ff @(posedge clk) begin
        weil_7 <= (system_6 != 2'd0);
        insert_7 <= insert_6;
        insert_bit_7 <= insert_bit_6;
        if (system_6 == 2'd0) begin
            address_7[0] <= {slot_6[4:3], slot_6[2:0], first_6[0][11:7]};
            address_7[1] <= {slot_6[4:3], slot_6[2:0], first_6[2][11:7]};
        end else begin
            address_7[0] <= {2'd3, first_6[0][14:7]};
            address_7[1] <= {2'd3, first_6[2][14:7]};
        end
        address_7[2] <= {2'd3, second_abs_6[0][14:7]};
        address_7[3] <= {2'd3, second_abs_6[2][14:7]};
        for (int i = 0; i < 3; i++) begin
            first_bit_7[i] <= first_6[i][6:0];
            second_bit_7[i] <= second_abs_6[i][6:0];
            first_upper_7[i] <= (first_6[i][14:7] != first_6[0][14:7]);
            second_upper_7[i] <= (second_abs_6[i][14:7] != second_abs_6[0][14:7]);
        end
    end

    // REQUESTS
    logic fetching;

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_code_req <= 1'b0;
            fetching <= 1'b0;
        end else begin
            case (slot_cycle)
                4'd15: begin
                    fetching <= lead_fetch;
                    trk_code_req <= lead_fetch;
                    trk_code_addr <= address_7[0];
                end
                4'd0: begin
                    trk_code_req <= fetching;
                    trk_code_addr <= address_7[1];
                end
                4'd1: begin
                    trk_code_req <= fetching && weil_7;
                    trk_code_addr <= address_7[2];
                end
                4'd2: begin
                    trk_code_req <= fetching && weil_7;
                    trk_code_addr <= address_7[3];
                end
                default: begin
                    trk_code_req <= 1'b0;
                end
            endcase
        end
    end

    // BIT EXTRACTION
    logic [1:0] read_count;
    logic [3:0] read_bits [3];
    logic [6:0] extract_bit [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            extract_bit[i] = read_count[1] ? second_bit_7[i] : first_bit_7[i];
        end
    end

    always_ff @(posedge clk) begin
        if (slot_cycle == 4'd1) begin
            read_count <= 2'd0;
        end else if (trk_code_rvalid) begin
            read_count <= read_count + 2'd1;
        end
        if (trk_code_rvalid) begin
            for (int i = 0; i < 3; i++) begin
                read_bits[i][read_count] <= trk_code_rdata[extract_bit[i]];
            end
        end
    end

    // WINDOW
    always_ff @(posedge clk) begin
        if (slot_cycle == 4'd6) begin
            for (int i = 0; i < 3; i++) begin
                if (insert_7[i]) begin
                    window[i] <= insert_bit_7[i];
                end else begin
                    window[i] <= (first_upper_7[i] ? read_bits[i][1] : read_bits[i][0])
                               ^ (weil_7 && (second_upper_7[i] ? read_bits[i][3] : read_bits[i][2]));
                end
            end
        end
    end

endmodule
