// ============================================================================
// fcv_reset_x_tb.sv    Four-state check of fcv_top outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module fcv_reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD   = 1.0;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_PHASE   = 3.37;
  localparam real RESET_LENGTH = 40.0;
  localparam real TIME_LIMIT   = 20000.0;

  localparam int QUIET_CYCLES   = 500;
  localparam int DRAIN_CYCLES   = 1000;
  localparam int APB_WAIT_LIMIT = 32;
  localparam int BATCH_TILES    = 8;
  localparam int ROWS_PER_TILE  = 8;

  localparam logic [7:0] CONFIG  = 8'h00;
  localparam logic [7:0] STATUS  = 8'h04;
  localparam logic [7:0] REPORTS = 8'h10;
  localparam logic [7:0] TILES   = 8'h2C;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic        source_valid [2];
  logic [95:0] source_data  [2];

  wire         poly_ready;
  wire         shot_ready;
  wire         flag_valid;
  wire  [39:0] flag_data;
  logic        flag_ready = 1'b1;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [7:0]  paddr   = 8'h00;
  logic [31:0] pwdata  = 32'h0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in   = 10'h0;
  wire  [9:0]  scan_out;

  initial begin
    source_valid[0] = 1'b0;
    source_valid[1] = 1'b0;
    source_data[0]  = 96'd0;
    source_data[1]  = 96'd0;
  end

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // pclk starts off the clk grid, so no pclk edge meets a clk edge
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  fcv_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .poly_valid (source_valid[0]),
    .poly_data  (source_data[0]),
    .poly_ready (poly_ready),
    .shot_valid (source_valid[1]),
    .shot_data  (source_data[1]),
    .shot_ready (shot_ready),
    .flag_valid (flag_valid),
    .flag_data  (flag_data),
    .flag_ready (flag_ready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Unknown output monitors
  // ==========================================================================

  string phase = "both resets";
  bit    core_armed = 1'b0;
  bit    apb_armed  = 1'b0;
  int    core_edges = 0;
  int    apb_edges  = 0;
  int    reports    = 0;

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic fail(input string message);
    $display("RESET-X FAIL %s at %0.3f ns (%s)", message, $realtime, phase);
    $fatal(1, "reset_x check failed");
  endtask

  // Each monitor starts at the first edge of its clock after its reset
  // first rises and then stays on, through the later resets as well.
  // scan_out is left out, because in gates it shows the last flip-flop of
  // each chain, which has no functional reset and is read only in shift.
  always @(posedge clk) begin
    if (rst_n === 1'b1) core_armed = 1'b1;
    if (core_armed) begin
      core_edges++;
      if (unknown(poly_ready)) fail("poly_ready unknown");
      if (unknown(shot_ready)) fail("shot_ready unknown");
      if (unknown(flag_valid)) fail("flag_valid unknown");
      if (flag_valid === 1'b1 && unknown(flag_data)) fail($sformatf("flag_data unknown (%h)", flag_data));
      if (flag_valid === 1'b1 && flag_ready) reports++;
    end
  end

  // APB outputs; prdata only where a read completes
  always @(posedge pclk) begin
    if (presetn === 1'b1) apb_armed = 1'b1;
    if (apb_armed) begin
      apb_edges++;
      if (unknown(pready)) fail("pready unknown");
      if (unknown(pslverr)) fail("pslverr unknown");
      if (psel && penable && !pwrite && pready === 1'b1 && unknown(prdata)) begin
        fail($sformatf("prdata unknown (%h)", prdata));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Returns with abandoned set when presetn falls during the access
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit error, output bit abandoned);
    int waits;

    abandoned = 1'b0;
    error = 1'b0;
    read_value = 32'd0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        read_value = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) fail($sformatf("APB access to 0x%h hangs", address));
    end

    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, input string name);
    logic [31:0] value;
    bit error;
    bit abandoned;

    apb_access(1'b0, address, 32'd0, value, error, abandoned);
    if (abandoned) begin
      $display("  %0.3f ns  read %-7s abandoned in APB reset", $realtime, name);
    end else begin
      $display("  %0.3f ns  read %-7s 0x%h  pslverr %0d", $realtime, name, value, error);
    end
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    bit error;
    bit abandoned;

    apb_access(1'b1, address, data, value, error, abandoned);
    if (abandoned) begin
      $display("  %0.3f ns  write %-6s abandoned in APB reset", $realtime, name);
    end else begin
      $display("  %0.3f ns  write %-6s 0x%h  pslverr %0d", $realtime, name, data, error);
    end
  endtask

  // ==========================================================================
  // Record sources
  // ==========================================================================

  // Polygon rectangle over columns 10 to 19 and shot over columns 10 to 17,
  // rows 8 to 15, so every tile flags 8 rows at tolerance 0
  function automatic logic [95:0] record(input int tile, input int stream);
    logic [15:0] x_right;

    x_right = (stream == 0) ? 16'd10240 : 16'd9216;
    return {16'(tile), 1'b1, 1'b0, 6'd8, 7'd16, 16'd5120, x_right, 16'd0, 16'd0, 1'b0};
  endfunction

  bit stream_stop = 1'b0;

  task automatic drive_stream(input int stream, input int first_tile, input int tiles);
    for (int tile = first_tile; tile < first_tile + tiles; tile++) begin
      source_valid[stream] <= 1'b1;
      source_data[stream] <= record(tile, stream);
      forever begin
        @(posedge clk);
        if (stream_stop) break;
        if ((stream == 0 ? poly_ready : shot_ready) === 1'b1) break;
      end
      if (stream_stop) break;
    end
    source_valid[stream] <= 1'b0;
    source_data[stream] <= 96'd0;
  endtask

  task automatic drive_batch(input int first_tile);
    fork
      drive_stream(0, first_tile, BATCH_TILES);
      drive_stream(1, first_tile, BATCH_TILES);
    join
  endtask

  // Every slice gets one tile of the batch and flags 8 rows of it
  task automatic expect_reports(input int first_tile);
    int cycles;

    reports = 0;
    drive_batch(first_tile);
    cycles = 0;
    while (reports < BATCH_TILES * ROWS_PER_TILE && cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);
    if (reports != BATCH_TILES * ROWS_PER_TILE) begin
      fail($sformatf("%0d reports where %0d were due", reports, BATCH_TILES * ROWS_PER_TILE));
    end
    $display("  %0.3f ns  tiles %0d to %0d gave %0d reports", $realtime, first_tile,
             first_tile + BATCH_TILES - 1, reports);
  endtask

  task automatic released(input string name);
    $display("%0.3f ns  %s released", $realtime, name);
  endtask

  task automatic quiet;
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(TIME_LIMIT);
    fail("time-out");
  end

  initial begin : stimulus
    // Both resets from time 0 for their minimum length
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    released("rst_n and presetn");
    quiet;
    apb_read(STATUS, "STATUS");
    apb_write(CONFIG, 32'h0000_0200, "CONFIG");
    apb_read(CONFIG, "CONFIG");
    expect_reports(0);
    apb_read(REPORTS, "REPORTS");
    apb_read(TILES, "TILES");

    // Core reset alone, in traffic and during a counter read
    phase = "rst_n alone";
    fork
      drive_batch(100);
      apb_read(REPORTS, "REPORTS");
      begin
        repeat (30) @(posedge clk);
        #(0.3);
        rst_n = 1'b0;
        stream_stop = 1'b1;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        released("rst_n");
      end
    join
    stream_stop = 1'b0;
    quiet;
    apb_read(STATUS, "STATUS");
    apb_read(CONFIG, "CONFIG");
    expect_reports(200);
    apb_read(REPORTS, "REPORTS");

    // APB reset alone, in traffic and during a counter read
    phase = "presetn alone";
    fork
      expect_reports(300);
      begin
        apb_read(TILES, "TILES");
        apb_read(REPORTS, "REPORTS");
      end
      begin
        repeat (40) @(posedge clk);
        #(0.6);
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
        released("presetn");
        quiet;
      end
    join
    apb_read(STATUS, "STATUS");
    apb_read(CONFIG, "CONFIG");
    apb_write(CONFIG, 32'h0000_0100, "CONFIG");
    expect_reports(400);
    apb_read(REPORTS, "REPORTS");
    apb_read(TILES, "TILES");

    $display("RESET-X PASS %0d clk edges and %0d pclk edges checked, no unknown output",
             core_edges, apb_edges);
    $finish;
  end

endmodule
