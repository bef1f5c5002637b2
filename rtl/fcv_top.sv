// ============================================================================
// fcv_top.sv    Caph-FCV top: dealer, spine, report merge, APB
// ============================================================================

module fcv_top #(
    parameter bit ACCESS_ERROR = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        poly_valid,
    input  logic [95:0] poly_data,
    output logic        poly_ready,
    input  logic        shot_valid,
    input  logic [95:0] shot_data,
    output logic        shot_ready,
    output logic        flag_valid,
    output logic [39:0] flag_data,
    input  logic        flag_ready,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [7:0]  paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        scan_en,
    input  logic        test_mode,
    // Chains 8 and 9 are stitched on the placed database
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // ---------------------------------------------------------------- resets
    logic core_reset_sync_n;
    logic core_reset_n;
    logic apb_reset_n;

    // ---------------------------------------------------------------- record spine
    // Index c of a link array enters column c, and index 4 leaves column 3.
    logic        poly_link_valid [5];
    logic [95:0] poly_link_data  [5];
    logic [2:0]  poly_link_slice [5];
    logic        poly_link_ready [5];
    logic        shot_link_valid [5];
    logic [95:0] shot_link_data  [5];
    logic [2:0]  shot_link_slice [5];
    logic        shot_link_ready [5];
    logic [95:0] poly_bus_data   [4];
    logic [95:0] shot_bus_data   [4];

    // ---------------------------------------------------------------- report merge
    logic        merge_link_valid [5];
    logic [39:0] merge_link_data  [5];
    logic        merge_link_taken [5];
    logic        buffer_valid     [8];
    logic [39:0] buffer_data      [8];
    logic        buffer_taken     [8];

    // ---------------------------------------------------------------- slices
    logic        slice_poly_valid [8];
    logic        slice_poly_ready [8];
    logic        slice_shot_valid [8];
    logic        slice_shot_ready [8];
    logic        slice_flag_valid [8];
    logic [39:0] slice_flag_data  [8];
    logic        slice_credit     [8];
    logic [7:0]  slice_tile_error;
    logic [3:0]  slice_scan_out   [8];

    // ---------------------------------------------------------------- configuration and counters
    logic        stream_enable;
    logic [1:0]  cfg_tolerance;
    logic [5:0]  cfg_min_shot;
    logic        poly_tile_taken;
    logic        report_taken;
    logic        core_running;
    logic        config_request;
    logic [1:0]  config_tolerance_hold;
    logic [5:0]  config_min_shot_hold;
    logic        config_acknowledge;
    logic        read_request;
    logic [3:0]  read_index;
    logic        read_acknowledge;
    logic [31:0] read_data;

    // ================================================================ reset
    fcv_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_sync_n)
    );

    fcv_reset_pipe u_core_reset_pipe (
        .clk         (clk),
        .reset_in_n  (core_reset_sync_n),
        .reset_out_n (core_reset_n)
    );

    fcv_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_n)
    );

    // ================================================================ west head
    fcv_dealer u_dealer (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .port_enable     (core_reset_sync_n),
        .stream_enable   (stream_enable),
        .poly_valid      (poly_valid),
        .poly_data       (poly_data),
        .poly_ready      (poly_ready),
        .shot_valid      (shot_valid),
        .shot_data       (shot_data),
        .shot_ready      (shot_ready),
        .poly_out_valid  (poly_link_valid[0]),
        .poly_out_data   (poly_link_data[0]),
        .poly_out_slice  (poly_link_slice[0]),
        .poly_out_ready  (poly_link_ready[0]),
        .shot_out_valid  (shot_link_valid[0]),
        .shot_out_data   (shot_link_data[0]),
        .shot_out_slice  (shot_link_slice[0]),
        .shot_out_ready  (shot_link_ready[0]),
        .poly_tile_taken (poly_tile_taken)
    );

    // Column 0 of the merge holds the head register of the report port
    assign flag_valid = merge_link_valid[0] & core_reset_sync_n;
    assign flag_data = merge_link_data[0];
    assign merge_link_taken[0] = flag_ready;
    assign report_taken = flag_valid & flag_ready;

    fcv_core_regs u_core_regs (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .core_running          (core_running),
        .config_request        (config_request),
        .config_tolerance_hold (config_tolerance_hold),
        .config_min_shot_hold  (config_min_shot_hold),
        .config_acknowledge    (config_acknowledge),
        .config_valid          (stream_enable),
        .cfg_tolerance         (cfg_tolerance),
        .cfg_min_shot          (cfg_min_shot),
        .read_request          (read_request),
        .read_index            (read_index),
        .read_acknowledge      (read_acknowledge),
        .read_data             (read_data),
        .report_taken          (report_taken),
        .report_data           (flag_data[11:0]),
        .tile_taken            (poly_tile_taken),
        .tile_error            (slice_tile_error)
    );

    fcv_apb #(
        .ACCESS_ERROR          (ACCESS_ERROR)
    ) u_apb (
        .pclk                  (pclk),
        .reset_n               (apb_reset_n),
        .psel                  (psel),
        .penable               (penable),
        .pwrite                (pwrite),
        .paddr                 (paddr),
        .pwdata                (pwdata),
        .prdata                (prdata),
        .pready                (pready),
        .pslverr               (pslverr),
        .config_request        (config_request),
        .config_tolerance_hold (config_tolerance_hold),
        .config_min_shot_hold  (config_min_shot_hold),
        .config_acknowledge    (config_acknowledge),
        .read_request          (read_request),
        .read_index            (read_index),
        .read_acknowledge      (read_acknowledge),
        .read_data             (read_data),
        .core_running          (core_running)
    );

    // ================================================================ spine columns
    // Column c serves slice c in the lower row and slice c + 4 in the upper row.
    assign poly_link_ready[4] = 1'b0;
    assign shot_link_ready[4] = 1'b0;
    assign merge_link_valid[4] = 1'b0;
    assign merge_link_data[4] = 40'd0;

    for (genvar c = 0; c < 4; c++) begin : g_column

        fcv_spine_stage #(
            .COLUMN (c)
        ) u_poly_stage (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .in_valid    (poly_link_valid[c]),
            .in_data     (poly_link_data[c]),
            .in_slice    (poly_link_slice[c]),
            .in_ready    (poly_link_ready[c]),
            .bus_data    (poly_bus_data[c]),
            .lower_valid (slice_poly_valid[c]),
            .lower_ready (slice_poly_ready[c]),
            .upper_valid (slice_poly_valid[c + 4]),
            .upper_ready (slice_poly_ready[c + 4]),
            .east_valid  (poly_link_valid[c + 1]),
            .east_slice  (poly_link_slice[c + 1]),
            .east_ready  (poly_link_ready[c + 1])
        );

        assign poly_link_data[c + 1] = poly_bus_data[c];

        fcv_spine_stage #(
            .COLUMN (c)
        ) u_shot_stage (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .in_valid    (shot_link_valid[c]),
            .in_data     (shot_link_data[c]),
            .in_slice    (shot_link_slice[c]),
            .in_ready    (shot_link_ready[c]),
            .bus_data    (shot_bus_data[c]),
            .lower_valid (slice_shot_valid[c]),
            .lower_ready (slice_shot_ready[c]),
            .upper_valid (slice_shot_valid[c + 4]),
            .upper_ready (slice_shot_ready[c + 4]),
            .east_valid  (shot_link_valid[c + 1]),
            .east_slice  (shot_link_slice[c + 1]),
            .east_ready  (shot_link_ready[c + 1])
        );

        assign shot_link_data[c + 1] = shot_bus_data[c];

        fcv_report_buffer u_lower_buffer (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .write_valid (slice_flag_valid[c]),
            .write_data  (slice_flag_data[c]),
            .credit      (slice_credit[c]),
            .read_valid  (buffer_valid[c]),
            .read_data   (buffer_data[c]),
            .read_taken  (buffer_taken[c])
        );

        fcv_report_buffer u_upper_buffer (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .write_valid (slice_flag_valid[c + 4]),
            .write_data  (slice_flag_data[c + 4]),
            .credit      (slice_credit[c + 4]),
            .read_valid  (buffer_valid[c + 4]),
            .read_data   (buffer_data[c + 4]),
            .read_taken  (buffer_taken[c + 4])
        );

        fcv_report_merge #(
            .COLUMN (c)
        ) u_merge (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .lower_valid (buffer_valid[c]),
            .lower_data  (buffer_data[c]),
            .lower_taken (buffer_taken[c]),
            .upper_valid (buffer_valid[c + 4]),
            .upper_data  (buffer_data[c + 4]),
            .upper_taken (buffer_taken[c + 4]),
            .east_valid  (merge_link_valid[c + 1]),
            .east_data   (merge_link_data[c + 1]),
            .east_taken  (merge_link_taken[c + 1]),
            .out_valid   (merge_link_valid[c]),
            .out_data    (merge_link_data[c]),
            .out_ready   (merge_link_taken[c])
        );

    end

    // ================================================================ slices
    fcv_slice u_slice_0 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[0]),
        .poly_data     (poly_bus_data[0]),
        .poly_ready    (slice_poly_ready[0]),
        .shot_valid    (slice_shot_valid[0]),
        .shot_data     (shot_bus_data[0]),
        .shot_ready    (slice_shot_ready[0]),
        .flag_valid    (slice_flag_valid[0]),
        .flag_data     (slice_flag_data[0]),
        .flag_ready    (slice_credit[0]),
        .tile_error    (slice_tile_error[0]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[0][2:0], scan_in[0]}),
        .scan_out      (slice_scan_out[0])
    );

    fcv_slice u_slice_1 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[1]),
        .poly_data     (poly_bus_data[1]),
        .poly_ready    (slice_poly_ready[1]),
        .shot_valid    (slice_shot_valid[1]),
        .shot_data     (shot_bus_data[1]),
        .shot_ready    (slice_shot_ready[1]),
        .flag_valid    (slice_flag_valid[1]),
        .flag_data     (slice_flag_data[1]),
        .flag_ready    (slice_credit[1]),
        .tile_error    (slice_tile_error[1]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[1][2:0], scan_in[1]}),
        .scan_out      (slice_scan_out[1])
    );

    fcv_slice u_slice_2 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[2]),
        .poly_data     (poly_bus_data[2]),
        .poly_ready    (slice_poly_ready[2]),
        .shot_valid    (slice_shot_valid[2]),
        .shot_data     (shot_bus_data[2]),
        .shot_ready    (slice_shot_ready[2]),
        .flag_valid    (slice_flag_valid[2]),
        .flag_data     (slice_flag_data[2]),
        .flag_ready    (slice_credit[2]),
        .tile_error    (slice_tile_error[2]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[2][2:0], scan_in[2]}),
        .scan_out      (slice_scan_out[2])
    );

    fcv_slice u_slice_3 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[3]),
        .poly_data     (poly_bus_data[3]),
        .poly_ready    (slice_poly_ready[3]),
        .shot_valid    (slice_shot_valid[3]),
        .shot_data     (shot_bus_data[3]),
        .shot_ready    (slice_shot_ready[3]),
        .flag_valid    (slice_flag_valid[3]),
        .flag_data     (slice_flag_data[3]),
        .flag_ready    (slice_credit[3]),
        .tile_error    (slice_tile_error[3]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[3][2:0], scan_in[3]}),
        .scan_out      (slice_scan_out[3])
    );

    fcv_slice u_slice_4 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[4]),
        .poly_data     (poly_bus_data[0]),
        .poly_ready    (slice_poly_ready[4]),
        .shot_valid    (slice_shot_valid[4]),
        .shot_data     (shot_bus_data[0]),
        .shot_ready    (slice_shot_ready[4]),
        .flag_valid    (slice_flag_valid[4]),
        .flag_data     (slice_flag_data[4]),
        .flag_ready    (slice_credit[4]),
        .tile_error    (slice_tile_error[4]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[4][2:0], scan_in[4]}),
        .scan_out      (slice_scan_out[4])
    );

    fcv_slice u_slice_5 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[5]),
        .poly_data     (poly_bus_data[1]),
        .poly_ready    (slice_poly_ready[5]),
        .shot_valid    (slice_shot_valid[5]),
        .shot_data     (shot_bus_data[1]),
        .shot_ready    (slice_shot_ready[5]),
        .flag_valid    (slice_flag_valid[5]),
        .flag_data     (slice_flag_data[5]),
        .flag_ready    (slice_credit[5]),
        .tile_error    (slice_tile_error[5]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[5][2:0], scan_in[5]}),
        .scan_out      (slice_scan_out[5])
    );

    fcv_slice u_slice_6 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[6]),
        .poly_data     (poly_bus_data[2]),
        .poly_ready    (slice_poly_ready[6]),
        .shot_valid    (slice_shot_valid[6]),
        .shot_data     (shot_bus_data[2]),
        .shot_ready    (slice_shot_ready[6]),
        .flag_valid    (slice_flag_valid[6]),
        .flag_data     (slice_flag_data[6]),
        .flag_ready    (slice_credit[6]),
        .tile_error    (slice_tile_error[6]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[6][2:0], scan_in[6]}),
        .scan_out      (slice_scan_out[6])
    );

    fcv_slice u_slice_7 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .poly_valid    (slice_poly_valid[7]),
        .poly_data     (poly_bus_data[3]),
        .poly_ready    (slice_poly_ready[7]),
        .shot_valid    (slice_shot_valid[7]),
        .shot_data     (shot_bus_data[3]),
        .shot_ready    (slice_shot_ready[7]),
        .flag_valid    (slice_flag_valid[7]),
        .flag_data     (slice_flag_data[7]),
        .flag_ready    (slice_credit[7]),
        .tile_error    (slice_tile_error[7]),
        .cfg_tolerance (cfg_tolerance),
        .cfg_min_shot  (cfg_min_shot),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ({slice_scan_out[7][2:0], scan_in[7]}),
        .scan_out      (slice_scan_out[7])
    );

    // ================================================================ scan
    for (genvar k = 0; k < 8; k++) begin : g_scan_out
        assign scan_out[k] = slice_scan_out[k][3];
    end

    assign scan_out[9:8] = 2'b00;

endmodule
