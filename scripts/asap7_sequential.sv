// Zero-delay models of the ASAP7 sequential cells that the routed netlist uses, written from their Liberty functions.

// The kit's own models build these cells from UDP tables and $setuphold delayed inputs, neither of
// which the simulator takes. Every model here is for the RVT name, and the script renames a copy
// for each other flavour in the netlist.

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
    always_ff @(posedge CLK) QN <= ~D;
endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Clear (SETN low) wins over preset (RESETN low), as clear_preset_var1 gives
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) QN <= 1'b0;
        else if (!RESETN) QN <= 1'b1;
        else QN <= ~D;
    end
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
    always_latch if (!CLK) Q = D;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
