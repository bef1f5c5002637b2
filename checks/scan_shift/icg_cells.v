// ============================================================================
// icg_cells.v    ASAP7 clock gate models for simulation
// ============================================================================

// read_liberty leaves these cells out because their state is given as a
// statetable. Per that table the latch is open while CLK is low and takes
// ENA or SE, and GCLK is CLK gated by the latch.

`define FCV_ICG_CELL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) \
        if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
endmodule

// ---------------------------------------------------------------- LVT
`FCV_ICG_CELL(ICGx1_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx2_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx3_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx4_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx4DC_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx5_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`FCV_ICG_CELL(ICGx8DC_ASAP7_75t_L)

// ---------------------------------------------------------------- RVT
`FCV_ICG_CELL(ICGx1_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx2_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx3_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx4_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx4DC_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx5_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`FCV_ICG_CELL(ICGx8DC_ASAP7_75t_R)

// ---------------------------------------------------------------- SLVT
`FCV_ICG_CELL(ICGx1_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx2_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx3_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx4_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx5_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`FCV_ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef FCV_ICG_CELL
