// Bad input of checks/reset_x/edge_load.py: a slot whose left edge bit 0
// keeps its own value when the slot activates, instead of loading the
// pending record bit. The proof must find the case.

module fcv_slice (clk,
    record_bit,
    activate_next,
    scan_en,
    scan_in,
    left_edge);
 input clk;
 input record_bit;
 input activate_next;
 input scan_en;
 input scan_in;
 output left_edge;

 wire activate_qn;
 wire pending_qn;
 wire edge_qn;
 wire edge_next;

 SDFHx1_ASAP7_75t_L \u_poly_raster.g_slot[0].u_slot.activate$_SDFF_PN0_  (.CLK(clk),
    .QN(activate_qn),
    .D(activate_next),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_poly_raster.g_slot[0].u_slot.pending_x_left[0]$_DFF_P_  (.CLK(clk),
    .QN(pending_qn),
    .D(record_bit),
    .SE(scan_en),
    .SI(activate_qn));
 SDFHx1_ASAP7_75t_L \u_poly_raster.g_slot[0].u_slot.left_edge[0]$_DFF_P_  (.CLK(clk),
    .QN(edge_qn),
    .D(edge_next),
    .SE(scan_en),
    .SI(pending_qn));
 INVx1_ASAP7_75t_R hold_edge (.A(edge_qn),
    .Y(edge_next));
 INVx1_ASAP7_75t_R edge_out (.A(edge_qn),
    .Y(left_edge));
endmodule
