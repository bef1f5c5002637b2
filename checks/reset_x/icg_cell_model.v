// ============================================================================
// icg_cell_model.v    ICGx1_ASAP7_75t_L from its Liberty function
// ============================================================================

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched;

    // Transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
