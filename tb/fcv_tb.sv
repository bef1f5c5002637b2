// ============================================================================
// fcv_tb.sv    Self-checking testbench of the Caph-FCV top
// ============================================================================

`timescale 1ns / 1ps

module fcv_tb;

  // ==========================================================================
  // Case layout
  // ==========================================================================

  localparam int TILE_LIMIT    = 2048;
  localparam int RECORD_LIMIT  = 16384;
  localparam int PHASE_LIMIT   = 16;
  localparam int HEADER_WORDS  = 5 + 4 * PHASE_LIMIT;
  localparam int HISTORY_LIMIT = 4096;
  localparam int ROWS          = 64;
  localparam int SLICES        = 8;
  localparam int ERROR_LIMIT   = 10;
  localparam int QUIET_CYCLES  = 400;

  // Phase flags
  localparam int MEASURE_RECORDS = 1 << 0;
  localparam int MEASURE_PIXELS  = 1 << 1;
  localparam int PRINT_FIGURES   = 1 << 2;
  localparam int DRAIN_BEFORE    = 1 << 4;
  localparam int EXACT_RATE      = 1 << 5;

  // Tile flags
  localparam int HAS_SET1       = 1 << 0;
  localparam int HEAVY          = 1 << 1;
  localparam int EARLY_START    = 1 << 2;
  localparam int SCRIPTED_STALL = 1 << 3;
  localparam int TILE_ERROR     = 1 << 4;

  // Expectation word
  localparam int PRESENT_BIT        = 40;
  localparam int TIMING_BIT         = 41;
  localparam int NEEDS_OVERFLOW_BIT = 42;

  // Register map
  localparam logic [7:0] CONFIG           = 8'h00;
  localparam logic [7:0] STATUS           = 8'h04;
  localparam logic [7:0] REPORTS          = 8'h10;
  localparam logic [7:0] GAP_REPORTS      = 8'h14;
  localparam logic [7:0] EXCESS_REPORTS   = 8'h18;
  localparam logic [7:0] OVERLAP_REPORTS  = 8'h1C;
  localparam logic [7:0] SLIVER_REPORTS   = 8'h20;
  localparam logic [7:0] OVERFLOW_REPORTS = 8'h24;
  localparam logic [7:0] SUMMARY_REPORTS  = 8'h28;
  localparam logic [7:0] TILES            = 8'h2C;
  localparam logic [7:0] TILE_ERRORS      = 8'h30;

  // STATUS bits and check masks
  localparam logic [31:0] CORE_READY   = 32'h1;
  localparam logic [31:0] CONFIG_BUSY  = 32'h2;
  localparam logic [31:0] ACCESS_ERROR = 32'h4;
  localparam logic [31:0] ALL_BITS     = 32'hFFFF_FFFF;
  localparam logic [31:0] ERROR_BITS   = 32'hFFFF_FFFC;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period  = 1.0;
  real pclk_period = 10.0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic        source_valid [2];
  logic [95:0] source_data  [2];

  wire         poly_valid = source_valid[0];
  wire  [95:0] poly_data  = source_data[0];
  wire         poly_ready;
  wire         shot_valid = source_valid[1];
  wire  [95:0] shot_data  = source_data[1];
  wire         shot_ready;

  wire         flag_valid;
  wire  [39:0] flag_data;
  logic        flag_ready = 1'b0;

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
    source_data[0]  = '0;
    source_data[1]  = '0;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  fcv_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .poly_valid (poly_valid),
    .poly_data  (poly_data),
    .poly_ready (poly_ready),
    .shot_valid (shot_valid),
    .shot_data  (shot_data),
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
  // Failures and watchdog
  // ==========================================================================

  longint cycle          = 0;
  longint watchdog_limit = 200000;
  int     errors         = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        test_name;
  logic [127:0] poly_memory   [RECORD_LIMIT];
  logic [127:0] shot_memory   [RECORD_LIMIT];
  logic [95:0]  tile_memory   [TILE_LIMIT + 1];
  logic [43:0]  expect_first  [TILE_LIMIT * ROWS];
  logic [43:0]  expect_second [TILE_LIMIT * ROWS];
  logic [31:0]  header        [HEADER_WORDS];

  int tile_total;
  int phase_total;
  int tile_base;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    for (int i = 0; i < RECORD_LIMIT; i++) begin
      poly_memory[i] = '0;
      shot_memory[i] = '0;
    end
    for (int i = 0; i <= TILE_LIMIT; i++) tile_memory[i] = '0;
    for (int i = 0; i < TILE_LIMIT * ROWS; i++) begin
      expect_first[i]  = '0;
      expect_second[i] = '0;
    end
    for (int i = 0; i < HEADER_WORDS; i++) header[i] = '0;

    $readmemh({folder, "header.hex"}, header);
    $readmemh({folder, "poly.hex"}, poly_memory);
    $readmemh({folder, "shot.hex"}, shot_memory);
    $readmemh({folder, "tiles.hex"}, tile_memory);
    $readmemh({folder, "expect0.hex"}, expect_first);
    $readmemh({folder, "expect1.hex"}, expect_second);

    tile_total  = int'(header[0]);
    phase_total = int'(header[3]);
    tile_base   = int'(header[4]);
    if (tile_total == 0 || tile_total > TILE_LIMIT || phase_total == 0 || phase_total > PHASE_LIMIT)
      fail($sformatf("case %s is missing or malformed", test_name));
  endtask

  function automatic int record_first(input int stream, input int n);
    return stream == 0 ? int'(tile_memory[n][15:0]) : int'(tile_memory[n][31:16]);
  endfunction

  function automatic logic [15:0] tile_config(input int n, input int set);
    return set == 0 ? tile_memory[n][47:32] : tile_memory[n][63:48];
  endfunction

  function automatic int tile_flags(input int n);
    return int'(tile_memory[n][79:64]);
  endfunction

  function automatic int phase_first(input int p);
    return int'(header[5 + 4 * p]);
  endfunction

  function automatic int phase_count(input int p);
    return int'(header[6 + 4 * p]);
  endfunction

  function automatic int phase_flags(input int p);
    return int'(header[7 + 4 * p]);
  endfunction

  function automatic int phase_cycles_per_tile(input int p);
    return int'(header[8 + 4 * p]);
  endfunction

  function automatic logic [43:0] expectation(input int set, input int n, input int row);
    return set == 0 ? expect_first[n * ROWS + row] : expect_second[n * ROWS + row];
  endfunction

  function automatic logic [127:0] source_word(input int stream, input int index);
    return stream == 0 ? poly_memory[index] : shot_memory[index];
  endfunction

  function automatic string describe(input logic [39:0] value);
    return $sformatf("%010h (tile %04h row %0d column %0d %s%s%s%s%s count %0d)", value,
                     value[39:24], value[23:18], value[17:12],
                     value[11] ? "G" : "-", value[10] ? "E" : "-", value[9] ? "O" : "-",
                     value[8] ? "S" : "-", value[7] ? "V" : "-", value[6:0]);
  endfunction

  // ==========================================================================
  // CONFIG history
  // ==========================================================================

  // The sample point of a tile is not visible at the ports. Every change of
  // CONFIG opens a window, from the start of the write (or reset) until the
  // core is known to hold the new value, in which the core may hold either.
  // A tile is checked against every setting possible between the arrival of
  // its last records (its first record, when it may start early) and its
  // first report, so only tiles in flight at a change may match either
  // setting, and then as a whole tile.

  longint      history_cycle [HISTORY_LIMIT];
  logic [15:0] history_value [HISTORY_LIMIT][4];
  int          history_size  [HISTORY_LIMIT];
  int          history_count = 0;
  logic [15:0] config_shadow = 16'h0;

  function automatic void history_add(input logic [15:0] value, input bit sure);
    int entry = history_count;
    if (entry >= HISTORY_LIMIT) begin
      fail("CONFIG history full");
      return;
    end
    history_cycle[entry] = cycle;
    history_size[entry]  = 0;
    if (!sure && entry > 0) begin
      for (int i = 0; i < history_size[entry - 1]; i++) begin
        history_value[entry][i] = history_value[entry - 1][i];
        history_size[entry]++;
      end
    end
    for (int i = 0; i < history_size[entry]; i++)
      if (history_value[entry][i] == value) begin
        history_count++;
        return;
      end
    if (history_size[entry] < 4) begin
      history_value[entry][history_size[entry]] = value;
      history_size[entry]++;
    end
    history_count++;
  endfunction

  function automatic void config_unsure(input logic [15:0] value);
    history_add(value, 1'b0);
  endfunction

  function automatic void config_sure(input logic [15:0] value);
    history_add(value, 1'b1);
  endfunction

  function automatic bit config_possible(input logic [15:0] value, input longint low,
                                         input longint high);
    for (int entry = 0; entry < history_count; entry++) begin
      longint entry_end = entry + 1 < history_count ? history_cycle[entry + 1] : high + 2;
      if (history_cycle[entry] > high + 1 || entry_end < low - 1) continue;
      for (int i = 0; i < history_size[entry]; i++)
        if (history_value[entry][i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Tile state
  // ==========================================================================

  int         tile_slice        [TILE_LIMIT];
  bit         tile_dealt        [TILE_LIMIT];
  bit         tile_void         [TILE_LIMIT];
  bit         tile_final        [TILE_LIMIT];
  bit         tile_judged       [TILE_LIMIT];
  bit         tile_closed       [TILE_LIMIT];
  bit         tile_either       [TILE_LIMIT];
  logic [1:0] tile_sets         [TILE_LIMIT];
  int         tile_next_row     [TILE_LIMIT];
  int         tile_first_row    [TILE_LIMIT];
  int         tile_last_row     [TILE_LIMIT];
  longint     tile_first_seen   [TILE_LIMIT];
  longint     tile_last_seen    [TILE_LIMIT];
  longint     tile_first_report [TILE_LIMIT];
  longint     tile_last_report  [TILE_LIMIT];
  longint     last_cycle        [2][TILE_LIMIT];
  longint     accepted_at_last  [2][TILE_LIMIT];
  longint     stops             [2][TILE_LIMIT];

  int slice_list  [SLICES][TILE_LIMIT];
  int slice_count [SLICES];
  int slice_head  [SLICES];
  int dealt_since_reset = 0;

  function automatic void clear_tile(input int n);
    tile_slice[n]        = -1;
    tile_dealt[n]        = 1'b0;
    tile_void[n]         = 1'b0;
    tile_final[n]        = 1'b0;
    tile_judged[n]       = 1'b0;
    tile_closed[n]       = 1'b0;
    tile_either[n]       = 1'b0;
    tile_sets[n]         = 2'b00;
    tile_next_row[n]     = 0;
    tile_first_row[n]    = -1;
    tile_last_row[n]     = -1;
    tile_first_seen[n]   = -1;
    tile_last_seen[n]    = -1;
    tile_first_report[n] = -1;
    tile_last_report[n]  = -1;
    stops[0][n]          = 0;
    stops[1][n]          = 0;
  endfunction

  // ==========================================================================
  // Counts since the last core reset
  // ==========================================================================

  longint seen_reports, seen_gap, seen_excess, seen_overlap, seen_sliver;
  longint seen_overflow, seen_summary, seen_tiles, model_tile_errors;
  longint model_reports, model_gap, model_excess, model_overlap, model_sliver, model_overflow;
  bit     counts_exact;
  int     either_tiles = 0;

  function automatic void clear_counts();
    seen_reports      = 0;
    seen_gap          = 0;
    seen_excess       = 0;
    seen_overlap      = 0;
    seen_sliver       = 0;
    seen_overflow     = 0;
    seen_summary      = 0;
    seen_tiles        = 0;
    model_tile_errors = 0;
    model_reports     = 0;
    model_gap         = 0;
    model_excess      = 0;
    model_overlap     = 0;
    model_sliver      = 0;
    model_overflow    = 0;
    counts_exact      = 1'b1;
  endfunction

  // ==========================================================================
  // Record sources
  // ==========================================================================

  int source_index [2];
  int source_end   [2];
  int source_tile  [2];
  int source_wait  [2];
  bit source_armed [2];
  int source_stall [2];
  int source_jump  [2];
  longint source_accepted [2];

  int core_reset_edges = 0;
  int apb_reset_edges  = 0;
  bit judging          = 1'b0;

  function automatic void note_accept(input int stream);
    int           n     = source_tile[stream];
    int           index = source_index[stream];
    logic [127:0] word  = source_word(stream, index);

    if (n < 0 || n >= tile_total) begin
      fail($sformatf("stream %0d accepted record %0d outside the case", stream, index));
      return;
    end
    if (index == record_first(stream, n)) begin
      if (tile_first_seen[n] < 0 || tile_first_seen[n] > cycle) tile_first_seen[n] = cycle;
      if (stream == 0) begin
        int k = dealt_since_reset % SLICES;
        tile_slice[n] = k;
        tile_dealt[n] = 1'b1;
        slice_list[k][slice_count[k]] = n;
        slice_count[k]++;
        dealt_since_reset++;
      end
    end
    source_accepted[stream]++;
    if (word[79]) begin
      if (tile_last_seen[n] < cycle) tile_last_seen[n] = cycle;
      last_cycle[stream][n]       = cycle;
      accepted_at_last[stream][n] = source_accepted[stream];
      source_tile[stream]         = n + 1;
      if (stream == 0) begin
        seen_tiles++;
        if ((tile_flags(n) & TILE_ERROR) != 0) model_tile_errors++;
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      logic ready;
      logic offer;
      ready = stream == 0 ? poly_ready : shot_ready;
      offer = source_valid[stream];

      // Cycles on offer but not taken, charged to the tile on offer
      if (judging && rst_n && offer && !ready && source_tile[stream] < tile_total)
        stops[stream][source_tile[stream]]++;

      if (source_valid[stream] && ready) begin
        if (!rst_n && core_reset_edges >= 1)
          fail($sformatf("stream %0d accepted a record during core reset", stream));
        note_accept(stream);
        source_index[stream]++;
        source_armed[stream] = 1'b0;
        offer = 1'b0;
      end

      // Restart at a tile, offering at once
      if (source_jump[stream] >= 0) begin
        source_tile[stream]  = source_jump[stream];
        source_index[stream] = record_first(stream, source_jump[stream]);
        source_jump[stream]  = -1;
        source_wait[stream]  = 0;
        source_armed[stream] = 1'b1;
        offer = 1'b0;
      end

      if (!offer && source_index[stream] < source_end[stream]) begin
        if (!source_armed[stream]) begin
          source_wait[stream] = int'(source_word(stream, source_index[stream])[111:96]);
          if (source_stall[stream] > 0 && $urandom_range(99) < source_stall[stream])
            source_wait[stream] += $urandom_range(1, 6);
          source_armed[stream] = 1'b1;
        end
        if (source_wait[stream] > 0)
          source_wait[stream]--;
        else
          offer = 1'b1;
      end

      source_valid[stream] <= offer;
      if (offer) source_data[stream] <= source_word(stream, source_index[stream])[95:0];
    end
  end

  // Twin streams carry the same rows and gaps, and the same loading rules
  // apply to both, so each record must be taken on both streams in one cycle
  bit twin_streams = 1'b0;

  always @(posedge clk) begin
    if (twin_streams && judging && rst_n
        && (source_valid[0] != source_valid[1] || (poly_ready && poly_valid) != (shot_ready && shot_valid))) begin
      fail($sformatf("twin streams apart: poly valid %b ready %b record %0d, shot valid %b ready %b record %0d",
                     poly_valid, poly_ready, source_index[0], shot_valid, shot_ready, source_index[1]));
      twin_streams = 1'b0;
    end
  end

  function automatic bit sources_idle();
    return source_index[0] >= source_end[0] && source_index[1] >= source_end[1]
        && !source_valid[0] && !source_valid[1];
  endfunction

  // ==========================================================================
  // Report checking
  // ==========================================================================

  bit input_stalls   = 1'b0;
  bit summaries_free = 1'b0;
  int sink_stall     = 0;
  bit sink_force     = 1'b0;
  longint last_report_cycle = 0;

  function automatic logic [1:0] allowed_sets(input int n, input longint high);
    logic [1:0] sets = 2'b00;
    longint     low  = tile_first_seen[n];
    if ((tile_flags(n) & EARLY_START) == 0 && tile_last_seen[n] >= 0) low = tile_last_seen[n];
    if (config_possible(tile_config(n, 0), low, high)) sets[0] = 1'b1;
    if ((tile_flags(n) & HAS_SET1) != 0 && config_possible(tile_config(n, 1), low, high))
      sets[1] = 1'b1;
    if (sets == 2'b00)
      fail($sformatf("tile %04h ran where the case has no expectation for its CONFIG", tile_base + n));
    if (sets == 2'b11 && tile_config(n, 0) != tile_config(n, 1)) tile_either[n] = 1'b1;
    return sets;
  endfunction

  function automatic bit loose_row(input int n, input logic [43:0] expected);
    return expected[TIMING_BIT] && (input_stalls || (tile_flags(n) & SCRIPTED_STALL) != 0);
  endfunction

  function automatic int first_missing(input int set, input int n, input int from, input int to);
    for (int row = from; row < to; row++) begin
      logic [43:0] expected = expectation(set, n, row);
      if (expected[PRESENT_BIT] || expected[NEEDS_OVERFLOW_BIT]) return row;
    end
    return -1;
  endfunction

  function automatic bit row_matches(input int set, input int n, input int row,
                                     input logic [39:0] value, input bit summary);
    logic [43:0] expected = expectation(set, n, row);
    bit          loose    = loose_row(n, expected);
    if (summary) return expected[PRESENT_BIT] || loose;
    if (expected[PRESENT_BIT] && value == expected[39:0] && (!expected[NEEDS_OVERFLOW_BIT] || value[7]))
      return 1'b1;
    return loose && value[7];
  endfunction

  function automatic void finalize_tile(input int n);
    logic [1:0] passed = 2'b00;
    int         missing;
    if (!tile_dealt[n] || tile_void[n] || tile_final[n]) return;
    tile_final[n] = 1'b1;
    if (!tile_judged[n]) begin
      tile_sets[n]   = allowed_sets(n, cycle);
      tile_judged[n] = 1'b1;
    end
    for (int set = 0; set < 2; set++)
      if (tile_sets[n][set] && (tile_closed[n] || first_missing(set, n, tile_next_row[n], ROWS) < 0))
        passed[set] = 1'b1;
    if (passed == 2'b00) begin
      int set = tile_sets[n][0] ? 0 : 1;
      missing = first_missing(set, n, tile_next_row[n], ROWS);
      fail($sformatf("tile %04h slice %0d: row %0d expected %s, not seen", tile_base + n,
                     tile_slice[n], missing, describe(expectation(set, n, missing)[39:0])));
      return;
    end
    tile_sets[n] = passed;
    if (tile_either[n]) either_tiles++;

    // Model counts from the setting that matched
    begin
      int set = passed[0] ? 0 : 1;
      for (int row = 0; row < ROWS; row++) begin
        logic [43:0] expected = expectation(set, n, row);
        if (expected[PRESENT_BIT]) begin
          model_reports++;
          if (expected[11]) model_gap++;
          if (expected[10]) model_excess++;
          if (expected[9]) model_overlap++;
          if (expected[8]) model_sliver++;
          if (expected[7]) model_overflow++;
        end
      end
    end
  endfunction

  function automatic void check_summary(input int n, input int row, input logic [39:0] value);
    if (!value[7] || value[9] || value[8] || value[17:12] != 0 || int'(value[6:0]) != ROWS - row)
      fail($sformatf("tile %04h: malformed summary %s", tile_base + n, describe(value)));
    if (!summaries_free && (tile_flags(n) & (HEAVY | SCRIPTED_STALL)) == 0)
      fail($sformatf("tile %04h: summary %s where report credit cannot run out", tile_base + n,
                     describe(value)));
  endfunction

  function automatic void check_row(input int n, input int row, input logic [39:0] value,
                                    input bit summary);
    logic [1:0] passed = 2'b00;
    if (tile_closed[n]) begin
      fail($sformatf("tile %04h: report %s after its summary", tile_base + n, describe(value)));
      return;
    end
    if (row < tile_next_row[n]) begin
      fail($sformatf("tile %04h: report %s out of row order", tile_base + n, describe(value)));
      return;
    end
    if (!tile_judged[n]) begin
      tile_sets[n]   = allowed_sets(n, cycle);
      tile_judged[n] = 1'b1;
    end

    for (int set = 0; set < 2; set++)
      if (tile_sets[n][set] && first_missing(set, n, tile_next_row[n], row) < 0
          && row_matches(set, n, row, value, summary))
        passed[set] = 1'b1;

    if (passed == 2'b00) begin
      int set     = tile_sets[n][0] ? 0 : 1;
      int missing = first_missing(set, n, tile_next_row[n], row);
      if (missing >= 0)
        fail($sformatf("tile %04h slice %0d: row %0d expected %s, not seen before %s",
                       tile_base + n, tile_slice[n], missing,
                       describe(expectation(set, n, missing)[39:0]), describe(value)));
      else if (expectation(set, n, row)[PRESENT_BIT])
        fail($sformatf("tile %04h slice %0d: seen %s, expected %s%s", tile_base + n, tile_slice[n],
                       describe(value), describe(expectation(set, n, row)[39:0]),
                       expectation(set, n, row)[NEEDS_OVERFLOW_BIT] ? " with overflow" : ""));
      else
        fail($sformatf("tile %04h slice %0d: seen %s, expected no report%s", tile_base + n,
                       tile_slice[n], describe(value),
                       expectation(set, n, row)[NEEDS_OVERFLOW_BIT] ? " but overflow" : ""));
      tile_void[n] = 1'b1;
      return;
    end
    tile_sets[n] = passed;

    if (summary) begin
      check_summary(n, row, value);
      tile_closed[n] = 1'b1;
      counts_exact   = 1'b0;
    end else begin
      int set = passed[0] ? 0 : 1;
      if (value != expectation(set, n, row)[39:0]) counts_exact = 1'b0;
    end

    if (tile_first_report[n] < 0) begin
      tile_first_report[n] = cycle;
      tile_first_row[n]    = row;
    end
    tile_last_report[n] = cycle;
    tile_last_row[n]    = row;
    tile_next_row[n]    = row + 1;
  endfunction

  function automatic void take_report(input logic [39:0] value);
    int n       = int'(value[39:24]) - tile_base;
    int row     = int'(value[23:18]);
    bit summary = !value[11] && !value[10] && value[6:0] != 0;
    int k;

    seen_reports++;
    if (summary) seen_summary++;
    else begin
      if (value[11]) seen_gap++;
      if (value[10]) seen_excess++;
      if (value[9]) seen_overlap++;
      if (value[8]) seen_sliver++;
      if (value[7]) seen_overflow++;
    end
    last_report_cycle = cycle;

    if (n < 0 || n >= tile_total || !tile_dealt[n]) begin
      fail($sformatf("report %s names no tile dealt since the core reset", describe(value)));
      return;
    end
    if (tile_void[n]) return;
    if (tile_final[n]) begin
      fail($sformatf("report %s after its tile was complete", describe(value)));
      return;
    end

    // Reports of one slice come in tile order, so earlier tiles are complete
    k = tile_slice[n];
    while (slice_head[k] < slice_count[k] && slice_list[k][slice_head[k]] != n) begin
      finalize_tile(slice_list[k][slice_head[k]]);
      slice_head[k]++;
    end
    check_row(n, row, value, summary);
  endfunction

  // ==========================================================================
  // Report sink and reset monitors
  // ==========================================================================

  logic        hold_pending = 1'b0;
  logic [39:0] hold_data    = '0;

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;

    // Ports are judged from the second edge of a reset, once a synchronous reset has acted
    if (!rst_n && core_reset_edges >= 1) begin
      if (poly_ready || shot_ready || flag_valid)
        fail($sformatf("core in reset but poly_ready %b shot_ready %b flag_valid %b",
                       poly_ready, shot_ready, flag_valid));
    end else if (judging) begin
      if (hold_pending && rst_n && core_reset_edges == 0 && (!flag_valid || flag_data != hold_data))
        fail($sformatf("report %s withdrawn or changed before it was accepted", describe(hold_data)));
      if (flag_valid && flag_ready) take_report(flag_data);
    end
    hold_pending <= flag_valid && !flag_ready && rst_n;
    hold_data    <= flag_data;

    if (sink_force || sink_stall == 0) flag_ready <= 1'b1;
    else flag_ready <= $urandom_range(99) >= sink_stall;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_reset_edges <= apb_reset_edges + 1;
    else apb_reset_edges <= 0;
    if (!presetn && apb_reset_edges >= 1 && pready)
      fail("pready high during APB reset");
    if (!presetn && psel && penable && pready)
      fail("APB access completed during APB reset");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit     apb_settled = 1'b0;
  int     apb_settle_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) apb_settle_edges <= 0;
    else if (apb_settle_edges < 8) apb_settle_edges <= apb_settle_edges + 1;
    apb_settled <= presetn && apb_settle_edges >= 4;
  end

  function automatic bit counter_address(input logic [7:0] address);
    return address >= REPORTS && address <= TILE_ERRORS && address[1:0] == 2'b00;
  endfunction

  // An access that starts immediately drives its setup phase at once, so the
  // first pclk edge after a reset release already samples it
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input bit immediate, output logic [31:0] data, output bit error,
                            output int waits, output bit aborted);
    data    = '0;
    error   = 1'b0;
    waits   = 0;
    aborted = 1'b0;
    if (!immediate) @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= value;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        data  = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %02h never completed", address));
        break;
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output bit error, output int waits);
    bit aborted;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error, waits, aborted);
    if (aborted) fail($sformatf("read of %02h cut by an APB reset", address));
    if (apb_settled && (address == CONFIG || address == STATUS) && waits != 0)
      fail($sformatf("read of %02h took %0d wait states", address, waits));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                output bit error);
    logic [31:0] data;
    int          waits;
    bit          aborted;
    apb_access(1'b1, address, value, 1'b0, data, error, waits, aborted);
    if (aborted) fail($sformatf("write of %02h cut by an APB reset", address));
    if (apb_settled && address == CONFIG && waits != 0)
      fail($sformatf("write of CONFIG took %0d wait states", waits));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] wanted,
                             input string label);
    logic [31:0] data;
    bit          error;
    int          waits;
    read_register(address, data, error, waits);
    if (error || data !== wanted)
      fail($sformatf("%s: read of %02h gave %08h pslverr %b, expected %08h", label, address, data,
                     error, wanted));
  endtask

  // STATUS checked under a mask, for cases that leave CORE_READY and CONFIG_BUSY open
  function automatic void check_status(input logic [31:0] data, input bit error,
                                       input logic [31:0] wanted, input logic [31:0] care,
                                       input string label);
    if (error || (data & care) !== (wanted & care))
      fail($sformatf("%s: STATUS reads %08h pslverr %b, expected %08h under mask %08h", label,
                     data, error, wanted, care));
  endfunction

  task automatic expect_status(input logic [31:0] wanted, input logic [31:0] care,
                               input string label);
    logic [31:0] data;
    bit          error;
    int          waits;
    read_register(STATUS, data, error, waits);
    check_status(data, error, wanted, care, label);
  endtask

  // A STATUS read returns ACCESS_ERROR and clears it, so the next read finds it clear
  task automatic expect_error_pair(input bit access_error, input logic [31:0] flags,
                                   input logic [31:0] care, input string label);
    expect_status(access_error ? flags | ACCESS_ERROR : flags, care, label);
    expect_status(flags, care, {label, ", next read"});
  endtask

  task automatic erroring_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] value, input string label);
    logic [31:0] data;
    bit          error;
    int          waits;
    if (write) write_register(address, value, error);
    else read_register(address, data, error, waits);
    if (!error) fail($sformatf("%s completed without pslverr", label));
    else if (!write && data != 0) fail($sformatf("%s read %08h with pslverr", label, data));
  endtask

  task automatic wait_config_copied();
    logic [31:0] data;
    bit          error;
    int          waits;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(STATUS, data, error, waits);
      if (error) fail("STATUS read gave pslverr");
      if (data[0] && !data[1]) begin
        config_sure(config_shadow);
        return;
      end
    end
    fail($sformatf("STATUS never showed CORE_READY with CONFIG_BUSY clear, last %08h", data));
  endtask

  task automatic write_config(input logic [15:0] value);
    bit error;
    config_unsure(value);
    write_register(CONFIG, {16'h0, value}, error);
    if (error) fail($sformatf("CONFIG write of %04h gave pslverr", value));
    else config_shadow = value;
    wait_config_copied();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Hold a reset from its assertion for the longer of the two lengths
  task automatic hold_reset(input realtime start, input int clk_periods, input int pclk_periods);
    realtime length = clk_periods * clk_period;
    if (pclk_periods * pclk_period > length) length = pclk_periods * pclk_period;
    length += 0.1;
    if ($realtime < start + length) #(start + length - $realtime);
  endtask

  function automatic void stop_sources();
    for (int stream = 0; stream < 2; stream++) source_end[stream] = source_index[stream];
  endfunction

  // Drop every tile in flight, as the core reset does
  function automatic void forget_core_state();
    for (int n = 0; n < tile_total; n++)
      if (tile_dealt[n] && !tile_final[n]) tile_void[n] = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      slice_count[k] = 0;
      slice_head[k]  = 0;
    end
    dealt_since_reset = 0;
    clear_counts();
  endfunction

  // Offer the first record of tile next_tile while still in reset, so that
  // it stands at the ports in the first cycle after the release
  function automatic void arm_tile(input int next_tile, input int end_tile);
    for (int n = next_tile; n < end_tile; n++) clear_tile(n);
    for (int stream = 0; stream < 2; stream++) begin
      source_jump[stream] = next_tile;
      source_end[stream]  = record_first(stream, end_tile);
    end
  endfunction

  logic [31:0] release_data;
  bit          release_error;
  int          release_waits;
  bit          release_aborted;
  bit          release_done;

  task automatic release_access(input logic [7:0] address);
    apb_access(1'b0, address, 32'h0, 1'b1, release_data, release_error, release_waits,
               release_aborted);
    release_done = 1'b1;
  endtask

  task automatic start_release_access(input logic [7:0] address);
    release_done = 1'b0;
    fork release_access(address); join_none
  endtask

  task automatic wait_release_access();
    while (!release_done) @(posedge pclk);
    if (release_aborted) fail("access after a reset release was cut");
  endtask

  task automatic core_reset(input int next_tile, input int end_tile, input logic [7:0] address);
    realtime start;
    @(posedge clk);
    #(clk_period * 0.4);
    start = $realtime;
    rst_n = 1'b0;
    stop_sources();
    wait_clk(2);
    forget_core_state();
    if (next_tile >= 0) arm_tile(next_tile, end_tile);
    hold_reset(start, 16, 4);
    rst_n = 1'b1;
    config_sure(config_shadow);
    if (address != 8'hFF) start_release_access(address);
  endtask

  task automatic apb_reset(input logic [7:0] address);
    realtime start;
    @(posedge pclk);
    #(pclk_period * 0.37);
    start   = $realtime;
    presetn = 1'b0;
    config_unsure(16'h0);
    config_shadow = 16'h0;
    hold_reset(start, 0, 4);
    presetn = 1'b1;
    if (address != 8'hFF) start_release_access(address);
  endtask

  task automatic both_resets(input int next_tile, input int end_tile, input logic [7:0] address);
    realtime start;
    @(posedge pclk);
    #(pclk_period * 0.37);
    start   = $realtime;
    rst_n   = 1'b0;
    presetn = 1'b0;
    config_unsure(16'h0);
    config_shadow = 16'h0;
    stop_sources();
    wait_clk(2);
    forget_core_state();
    if (next_tile >= 0) arm_tile(next_tile, end_tile);
    hold_reset(start, 16, 4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    config_sure(16'h0);
    if (address != 8'hFF) start_release_access(address);
  endtask

  // ==========================================================================
  // Phases, drain and counters
  // ==========================================================================

  task automatic start_tiles(input int first, input int end_tile);
    for (int n = first; n < end_tile; n++) clear_tile(n);
    for (int stream = 0; stream < 2; stream++) source_end[stream] = record_first(stream, end_tile);
  endtask

  task automatic start_phase(input int p);
    start_tiles(phase_first(p), phase_first(p) + phase_count(p));
  endtask

  task automatic wait_sources(input int limit);
    longint deadline = cycle + limit;
    while (!sources_idle()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("records not taken: poly %0d of %0d, shot %0d of %0d", source_index[0],
                       source_end[0], source_index[1], source_end[1]));
        stop_sources();
        return;
      end
    end
  endtask

  task automatic finalize_all();
    for (int n = 0; n < tile_total; n++) finalize_tile(n);
  endtask

  // Every tile runs without stopping once started, so a quiet report port
  // with all records taken means that every dealt tile has finished
  task automatic drain();
    sink_force = 1'b1;
    wait_sources(200000);
    last_report_cycle = cycle;
    while (cycle - last_report_cycle < QUIET_CYCLES) @(posedge clk);
    finalize_all();
    sink_force = 1'b0;
  endtask

  task automatic wait_tile_done(input int n, input int limit);
    longint deadline = cycle + limit;
    while (!(tile_closed[n] || tile_next_row[n] >= ROWS || tile_void[n])) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("tile %04h not complete, next row %0d", tile_base + n, tile_next_row[n]));
        return;
      end
    end
    finalize_tile(n);
  endtask

  task automatic check_counter(input logic [7:0] address, input string name, input longint seen,
                               input longint modelled);
    logic [31:0] data;
    bit          error;
    int          waits;
    read_register(address, data, error, waits);
    if (error) fail($sformatf("%s read gave pslverr", name));
    else if (waits == 0) fail($sformatf("%s read took no wait state", name));
    if (longint'(data) != seen)
      fail($sformatf("%s reads %0d, reports seen give %0d", name, data, seen));
    if (counts_exact && longint'(data) != modelled)
      fail($sformatf("%s reads %0d, model gives %0d", name, data, modelled));
  endtask

  task automatic check_counters();
    check_counter(REPORTS, "REPORTS", seen_reports, model_reports);
    check_counter(GAP_REPORTS, "GAP_REPORTS", seen_gap, model_gap);
    check_counter(EXCESS_REPORTS, "EXCESS_REPORTS", seen_excess, model_excess);
    check_counter(OVERLAP_REPORTS, "OVERLAP_REPORTS", seen_overlap, model_overlap);
    check_counter(SLIVER_REPORTS, "SLIVER_REPORTS", seen_sliver, model_sliver);
    check_counter(OVERFLOW_REPORTS, "OVERFLOW_REPORTS", seen_overflow, model_overflow);
    check_counter(SUMMARY_REPORTS, "SUMMARY_REPORTS", seen_summary, 0);
    check_counter(TILES, "TILES", seen_tiles, seen_tiles);
    check_counter(TILE_ERRORS, "TILE_ERRORS", model_tile_errors, model_tile_errors);
  endtask

  // Throughput over whole tile periods, skipping the fill and the tail
  task automatic measure_phase(input int p);
    int     first = phase_first(p) + 16;
    int     last  = phase_first(p) + phase_count(p) - 8;
    longint cycles [2];
    longint records [2];
    real    pixels_per_cycle;
    real    records_per_cycle;
    longint stopped [2] = '{0, 0};

    for (int stream = 0; stream < 2; stream++) begin
      cycles[stream]  = last_cycle[stream][last] - last_cycle[stream][first];
      records[stream] = accepted_at_last[stream][last] - accepted_at_last[stream][first];
    end
    if (cycles[0] <= 0 || cycles[1] <= 0) begin
      fail($sformatf("phase %0d has no measurement window", p));
      return;
    end
    pixels_per_cycle  = 4096.0 * (last - first) / cycles[0];
    records_per_cycle = real'(records[0]) / cycles[0];
    if (real'(records[1]) / cycles[1] < records_per_cycle)
      records_per_cycle = real'(records[1]) / cycles[1];

    for (int stream = 0; stream < 2; stream++)
      for (int n = phase_first(p); n < phase_first(p) + phase_count(p); n++)
        stopped[stream] += stops[stream][n];

    if ((phase_flags(p) & PRINT_FIGURES) != 0) begin
      $display("FIGURE pixels_per_cycle %.2f", pixels_per_cycle);
      $display("FIGURE records_per_cycle %.4f", records_per_cycle);
      $display("FIGURE steady_start_ns %.1f", last_cycle[0][first] * clk_period);
      $display("FIGURE steady_end_ns %.1f", last_cycle[0][last] * clk_period);
    end else begin
      $display("phase %0d: %.2f pixels and %.4f records per cycle over %0d tiles", p,
               pixels_per_cycle, records_per_cycle, last - first);
      $display("phase %0d: streams stopped for %0d and %0d cycles", p, stopped[0], stopped[1]);
    end

    if ((phase_flags(p) & MEASURE_PIXELS) != 0 && 8 * (last - first) < cycles[0])
      fail($sformatf("phase %0d: %.2f pixels per cycle, below 512", p, pixels_per_cycle));
    if ((phase_flags(p) & MEASURE_RECORDS) != 0)
      for (int stream = 0; stream < 2; stream++)
        if (records[stream] < cycles[stream])
          fail($sformatf("phase %0d: stream %0d took %0d records in %0d cycles", p, stream,
                         records[stream], cycles[stream]));

    // Exact rate and no stop
    if ((phase_flags(p) & EXACT_RATE) != 0) begin
      int per_tile = phase_cycles_per_tile(p);
      if (per_tile <= 0 || cycles[0] != longint'(per_tile) * (last - first))
        fail($sformatf("phase %0d: %.2f pixels per cycle, expected 4096 / %0d = %.2f", p,
                       pixels_per_cycle, per_tile, 4096.0 / per_tile));
      for (int stream = 0; stream < 2; stream++) begin
        if (records[stream] != cycles[stream])
          fail($sformatf("phase %0d: stream %0d took %0d records in %0d cycles, expected one a cycle",
                         p, stream, records[stream], cycles[stream]));
        if (stopped[stream] != 0)
          fail($sformatf("phase %0d: stream %0d stopped for %0d cycles", p, stream, stopped[stream]));
      end
    end
  endtask

  task automatic measure_all();
    for (int p = 0; p < phase_total; p++)
      if ((phase_flags(p) & (MEASURE_RECORDS | MEASURE_PIXELS | EXACT_RATE)) != 0) measure_phase(p);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Stall settings of each phase, by run
  task automatic set_stalls(input int p);
    source_stall[0] = 0;
    source_stall[1] = 0;
    sink_stall      = 0;
    twin_streams    = 1'b0;
    if (test_name == "stalls") begin
      case (p)
        0: source_stall[0] = 30;
        1: source_stall[1] = 30;
        2: sink_stall = 50;
        3: begin
          source_stall[0] = 25;
          source_stall[1] = 35;
          sink_stall      = 40;
        end
        default: twin_streams = 1'b1;
      endcase
    end else if (test_name == "dense" && p == 1) begin
      sink_stall = 50;
    end
  endtask

  task automatic run_phases();
    for (int p = 0; p < phase_total; p++) begin
      logic [15:0] setting = tile_config(phase_first(p), 0);
      if (p > 0 && ((phase_flags(p) & DRAIN_BEFORE) != 0 || setting != config_shadow)) drain();
      if (setting != config_shadow) write_config(setting);
      set_stalls(p);
      start_phase(p);
    end
    drain();
  endtask

  task automatic run_standard();
    run_phases();
    measure_all();
    check_counters();
    if (test_name == "virus") print_virus_window();
  endtask

  // Power window of the virus: the 64 rows of one tile of slice 0, in
  // which every slot of both rasterizers is busy. Row 0 enters S0 at the
  // fourth clock edge after the one that accepts the tile's last records
  // at the ports.
  localparam int VIRUS_ROW0_EDGES = 4;

  task automatic print_virus_window();
    int     n;
    longint last;

    n = phase_first(0) + phase_count(0) / 2;
    while (n < phase_first(0) + phase_count(0) && tile_slice[n] != 0) n++;
    if (n >= phase_first(0) + phase_count(0) || last_cycle[0][n] <= 0 || last_cycle[1][n] <= 0) begin
      fail("virus: no tile of slice 0 for the power window");
      return;
    end

    last = last_cycle[0][n] > last_cycle[1][n] ? last_cycle[0][n] : last_cycle[1][n];
    $display("virus window: tile %04h on slice 0, last records at cycle %0d", tile_base + n, last);
    $display("FIGURE virus_rows_start_ns %.1f", (last + VIRUS_ROW0_EDGES + 0.5) * clk_period);
    $display("FIGURE virus_rows_end_ns %.1f", (last + VIRUS_ROW0_EDGES + ROWS + 0.5) * clk_period);
  endtask

  // Single tiles on an idle block, one to each slice in turn: rows close
  // without waiting for a next tile, and no report lags its row by more than 10
  task automatic run_pause();
    int n;

    write_config(tile_config(0, 0));
    for (n = phase_first(0); n < phase_first(0) + phase_count(0); n++) begin
      start_tiles(n, n + 1);
      wait_sources(20000);
      wait_tile_done(n, 2000);
      if (tile_first_report[n] < 0 || tile_last_row[n] != ROWS - 1)
        fail($sformatf("single tile %04h on slice %0d did not report its last row", tile_base + n,
                       tile_slice[n]));
      else if (tile_last_report[n] - tile_first_report[n] > tile_last_row[n] - tile_first_row[n] + 10)
        fail($sformatf("slice %0d reported rows %0d to %0d over %0d cycles", tile_slice[n],
                       tile_first_row[n], tile_last_row[n], tile_last_report[n] - tile_first_report[n]));
    end

    // A pause between tiles must not hold back rows 62 and 63
    start_phase(1);
    wait_sources(20000);
    wait_clk(300);
    for (n = phase_first(1); n < phase_first(1) + phase_count(1); n++) begin
      if (tile_next_row[n] < ROWS && !tile_closed[n])
        fail($sformatf("tile %04h still missing rows from %0d after the pause", tile_base + n,
                       tile_next_row[n]));
      finalize_tile(n);
    end

    start_phase(2);
    drain();
    check_counters();
  endtask

  // CONFIG is written while tiles flow; see the CONFIG history above
  task automatic run_tolerance();
    write_config(tile_config(0, 0));
    for (int p = 0; p < phase_total; p++) start_phase(p);
    for (int p = 1; p < phase_total; p++) begin
      longint deadline = cycle + 100000;
      while (!tile_dealt[phase_first(p)]) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("phase %0d never started", p));
          break;
        end
      end
      write_config(tile_config(phase_first(p), 0));
    end
    drain();
    check_counters();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    int          waits;
    int          previous;

    // Reset values
    expect_read(CONFIG, 32'h0, "CONFIG after reset");
    read_register(STATUS, data, error, waits);
    if (error || data !== 32'h1) fail($sformatf("STATUS after reset reads %08h", data));
    check_counters();

    // CONFIG fields and ignored address bits
    write_config(16'h3F01);
    config_unsure(16'h3F01);
    write_register(CONFIG, 32'hFFFF_FF01, error);
    if (error) fail("CONFIG write with unnamed bits set gave pslverr");
    wait_config_copied();
    expect_read(CONFIG, 32'h0000_3F01, "CONFIG unnamed bits");
    expect_read(8'h03, 32'h0000_3F01, "CONFIG at offset 03");
    config_unsure(16'h0502);
    write_register(8'h02, 32'h0000_0502, error);
    if (error) fail("CONFIG write at offset 02 gave pslverr");
    config_shadow = 16'h0502;
    wait_config_copied();
    expect_read(CONFIG, 32'h0000_0502, "CONFIG written at offset 02");

    // Errors change nothing
    write_register(CONFIG, 32'h0000_0703, error);
    if (!error) fail("CONFIG write with TOLERANCE 3 completed without pslverr");
    expect_read(CONFIG, 32'h0000_0502, "CONFIG after TOLERANCE 3");
    for (int i = 0; i < 5; i++) begin
      logic [7:0] unmapped;
      case (i)
        0: unmapped = 8'h08;
        1: unmapped = 8'h0C;
        2: unmapped = 8'h34;
        3: unmapped = 8'h40;
        default: unmapped = 8'hFC;
      endcase
      read_register(unmapped, data, error, waits);
      if (!error) fail($sformatf("read of unmapped %02h completed without pslverr", unmapped));
      write_register(unmapped, 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write of unmapped %02h completed without pslverr", unmapped));
    end
    expect_read(CONFIG, 32'h0000_0502, "CONFIG after unmapped writes");
    write_register(STATUS, 32'hFFFF_FFFF, error);
    if (!error) fail("write to STATUS completed without pslverr");
    write_register(REPORTS, 32'h1234_5678, error);
    if (!error) fail("write to REPORTS completed without pslverr");
    write_register(TILE_ERRORS, 32'h1, error);
    if (!error) fail("write to TILE_ERRORS completed without pslverr");

    // Many errors, one STATUS read
    expect_error_pair(1'b1, CORE_READY, ALL_BITS, "ACCESS_ERROR after many errors");
    check_counters();

    // ACCESS_ERROR by kind of error
    for (int kind = 0; kind < 5; kind++) begin
      string label;
      case (kind)
        0: begin
          label = "CONFIG write with TOLERANCE 3";
          erroring_access(1'b1, CONFIG, {16'h0, config_shadow[15:2], 2'b11}, label);
        end
        1: begin
          label = "write of 0 to STATUS";
          erroring_access(1'b1, STATUS, 32'h0, label);
        end
        2: begin
          label = "write to SUMMARY_REPORTS";
          erroring_access(1'b1, SUMMARY_REPORTS, 32'h0, label);
        end
        3: begin
          label = "read of unmapped 38";
          erroring_access(1'b0, 8'h38, 32'h0, label);
        end
        default: begin
          label = "write of unmapped 80";
          erroring_access(1'b1, 8'h80, 32'h0, label);
        end
      endcase
      expect_error_pair(1'b1, CORE_READY, ALL_BITS, {"ACCESS_ERROR after ", label});
    end
    expect_read(CONFIG, {16'h0, config_shadow}, "CONFIG after the errors by kind");

    // Two errors, one STATUS read
    erroring_access(1'b1, STATUS, ACCESS_ERROR, "write of ACCESS_ERROR to STATUS");
    erroring_access(1'b0, 8'h0C, 32'h0, "read of unmapped 0C");
    expect_error_pair(1'b1, CORE_READY, ALL_BITS, "ACCESS_ERROR after two errors");

    // Correct accesses keep ACCESS_ERROR, clear and set. A STATUS read
    // clears a set bit, so it is tried on a clear one only.
    for (int state = 0; state < 2; state++) begin
      for (int kind = 0; kind < (state == 0 ? 4 : 3); kind++) begin
        string label;
        if (state == 1) erroring_access(1'b0, 8'h08, 32'h0, "read of unmapped 08");
        case (kind)
          0: begin
            label = "CONFIG read";
            expect_read(CONFIG, {16'h0, config_shadow}, label);
          end
          1: begin
            label = "CONFIG write";
            config_unsure(config_shadow);
            write_register(CONFIG, {16'h0, config_shadow}, error);
            if (error) fail("CONFIG write of the current value gave pslverr");

            // A copy takes at most 8 pclk periods
            wait_pclk(9);
            config_sure(config_shadow);
          end
          2: begin
            label = "REPORTS read";
            read_register(REPORTS, data, error, waits);
            if (error || waits == 0 || longint'(data) != seen_reports)
              fail($sformatf("REPORTS read %08h pslverr %b after %0d wait states, %0d seen", data,
                             error, waits, seen_reports));
          end
          default: begin
            label = "STATUS read";
            expect_status(CORE_READY, ALL_BITS, label);
          end
        endcase
        expect_error_pair(state == 1, CORE_READY, ALL_BITS,
                          $sformatf("ACCESS_ERROR %0d after a %s", state, label));
      end
    end

    // Counters read while reports flow only grow, and never pass what was seen
    write_config(tile_config(phase_first(0), 0));
    start_phase(0);
    previous = 0;
    while (!sources_idle()) begin
      read_register(REPORTS, data, error, waits);
      if (error || waits == 0) fail($sformatf("REPORTS in traffic: pslverr %b, %0d waits", error, waits));
      if (int'(data) < previous || longint'(data) > seen_reports)
        fail($sformatf("REPORTS in traffic read %0d after %0d, %0d seen", data, previous,
                       seen_reports));
      previous = int'(data);
    end
    drain();
    check_counters();

    // Core reset held long: core registers answer with pslverr, CONFIG stays
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    stop_sources();
    wait_clk(2);
    forget_core_state();

    // CORE_READY crosses into the pclk domain through a synchronizer
    wait_pclk(4);
    for (int i = 0; i < 4; i++) begin
      read_register(STATUS, data, error, waits);
      if (error || data[0]) fail($sformatf("STATUS during core reset reads %08h", data));
    end
    expect_status(CONFIG_BUSY, ALL_BITS, "STATUS during core reset");
    read_register(REPORTS, data, error, waits);
    if (!error || data != 0)
      fail($sformatf("REPORTS during core reset: %08h pslverr %b", data, error));
    expect_error_pair(1'b1, CONFIG_BUSY, ALL_BITS, "ACCESS_ERROR after REPORTS in core reset");
    read_register(TILES, data, error, waits);
    if (!error || data != 0) fail($sformatf("TILES during core reset: %08h pslverr %b", data, error));
    expect_error_pair(1'b1, CONFIG_BUSY, ALL_BITS, "ACCESS_ERROR after TILES in core reset");
    expect_read(CONFIG, {16'h0, config_shadow}, "CONFIG during core reset");

    // Test mode bypasses the reset synchronizers, and the core stays in reset
    test_mode = 1'b1;
    wait_pclk(2);
    if (poly_ready || shot_ready || flag_valid) fail("core left reset in test mode");
    test_mode = 1'b0;

    // A CONFIG write in core reset is either refused or reaches the core after it
    config_unsure(tile_config(phase_first(1), 0));
    write_register(CONFIG, {16'h0, tile_config(phase_first(1), 0)}, error);
    if (!error) config_shadow = tile_config(phase_first(1), 0);
    expect_read(CONFIG, {16'h0, config_shadow}, "CONFIG written during core reset");
    expect_error_pair(error, CONFIG_BUSY, ALL_BITS, "ACCESS_ERROR after a CONFIG write in core reset");

    // Set before the release, for the read in the first cycle after it
    erroring_access(1'b0, TILE_ERRORS, 32'h0, "TILE_ERRORS read in core reset");
    wait_pclk(4);
    rst_n = 1'b1;
    config_sure(config_shadow);

    // The core reset leaves ACCESS_ERROR
    start_release_access(STATUS);
    wait_release_access();
    check_status(release_data, release_error, ACCESS_ERROR, ERROR_BITS,
                 "STATUS in the first cycle after a core reset");
    expect_status(32'h0, ERROR_BITS, "STATUS after the first read following a core reset");
    wait_config_copied();
    if (config_shadow != tile_config(phase_first(1), 0)) write_config(tile_config(phase_first(1), 0));

    // A write during a copy is copied after it, and the tiles use the newest value
    config_unsure(16'h0);
    write_register(CONFIG, 32'h0, error);
    if (error) fail("CONFIG write of 0000 gave pslverr");
    config_unsure(tile_config(phase_first(1), 0));
    write_register(CONFIG, {16'h0, tile_config(phase_first(1), 0)}, error);
    if (error) fail("second CONFIG write gave pslverr");
    read_register(STATUS, data, error, waits);
    if (error || !data[1]) fail($sformatf("STATUS after a write during a copy reads %08h", data));
    config_shadow = tile_config(phase_first(1), 0);
    wait_config_copied();
    expect_read(CONFIG, {16'h0, config_shadow}, "CONFIG after a write during a copy");
    start_phase(1);
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic [31:0] sweep_data;
  bit          sweep_error;
  int          sweep_waits;
  bit          sweep_aborted;
  bit          sweep_done;
  bit          sweep_write;
  logic [7:0]  sweep_address;
  logic [31:0] sweep_value;

  task automatic sweep_access();
    apb_access(sweep_write, sweep_address, sweep_value, 1'b0, sweep_data, sweep_error,
               sweep_waits, sweep_aborted);
    sweep_done = 1'b1;
  endtask

  task automatic start_sweep_access();
    sweep_done = 1'b0;
    fork sweep_access(); join_none
  endtask

  task automatic wait_psel();
    while (!psel) @(posedge clk);
  endtask

  task automatic wait_sweep_done();
    while (!sweep_done) @(posedge pclk);
  endtask

  task automatic replay(input int n);
    arm_tile(n, n + 1);
    wait_tile_done(n, 20000);
  endtask

  // The master keeps a write to STATUS on the bus through an APB reset
  // asserted in its setup cycle (offset 0) or its access cycle (offset 1).
  // apb_access cannot do this, because it drops the access at the first
  // edge in reset.
  task automatic held_access(input int offset, output logic [31:0] data, output bit error,
                             output int waits);
    realtime start_time;

    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b1;
    paddr   <= STATUS;
    pwdata  <= 32'h0;
    if (offset == 0) begin
      #(pclk_period * 0.37);
      start_time = $realtime;
      presetn    = 1'b0;
    end
    @(posedge pclk);
    penable <= 1'b1;
    if (offset != 0) begin
      #(pclk_period * 0.37);
      start_time = $realtime;
      presetn    = 1'b0;
    end
    config_unsure(16'h0);
    config_shadow = 16'h0;
    hold_reset(start_time, 0, 4);
    presetn = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) break;
      waits++;
      if (waits > 400) begin
        fail("held write of STATUS never completed");
        break;
      end
    end
    data    = prdata;
    error   = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic sweep_access_error(input int sweep_tile, input int read_waits);
    realtime     start_time;
    longint      reports_before;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          core_waits;
    int          offset;
    int          fine;
    bit          last_error;

    // APB reset alone
    expect_status(CORE_READY, ALL_BITS, "STATUS before an APB reset alone");
    erroring_access(1'b1, STATUS, 32'h0, "write to STATUS before an APB reset alone");
    apb_reset(STATUS);
    wait_release_access();
    check_status(release_data, release_error, 32'h0, ERROR_BITS,
                 "STATUS in the first cycle after an APB reset alone");
    expect_status(32'h0, ERROR_BITS, "STATUS after the first read following an APB reset");
    wait_config_copied();
    expect_status(CORE_READY, ALL_BITS, "STATUS once CONFIG is copied after an APB reset");

    // The read in the first cycle after the release is given as 0, so it
    // cannot show a bit that the reset left set. A later read judges that.
    erroring_access(1'b1, STATUS, 32'h0, "write to STATUS before an APB reset with no access");
    apb_reset(8'hFF);
    wait_pclk(4);
    expect_status(32'h0, ERROR_BITS, "STATUS after an APB reset alone");
    wait_config_copied();

    // APB reset in traffic, judged by a later read
    arm_tile(sweep_tile, sweep_tile + 1);
    wait_clk(20);
    erroring_access(1'b0, 8'hF0, 32'h0, "read of unmapped F0 before an APB reset in traffic");
    apb_reset(8'hFF);
    wait_pclk(4);
    expect_status(32'h0, ERROR_BITS, "STATUS after an APB reset in traffic");
    wait_config_copied();
    wait_tile_done(sweep_tile, 20000);

    // Core reset alone
    erroring_access(1'b0, 8'h40, 32'h0, "read of unmapped 40 before a core reset alone");
    core_reset(-1, -1, STATUS);
    wait_release_access();
    check_status(release_data, release_error, ACCESS_ERROR, ERROR_BITS,
                 "STATUS in the first cycle after a core reset alone");
    expect_status(32'h0, ERROR_BITS, "STATUS after the first read following a core reset alone");
    wait_config_copied();
    expect_status(CORE_READY, ALL_BITS, "STATUS once CONFIG is copied after a core reset");

    // APB reset in each cycle of an erroring access without wait states.
    // Offsets 0 and 1 put the reset in the setup and the access cycle, 2
    // just after the completing edge and 3 after the access.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 3; offset++) begin
        string label;
        erroring_access(1'b1, 8'h48, 32'h0, "write of unmapped 48 before the sweep");
        sweep_write = kind != 1;
        case (kind)
          0: begin
            label         = "write to STATUS";
            sweep_address = STATUS;
            sweep_value   = 32'h0;
          end
          1: begin
            label         = "read of unmapped 4C";
            sweep_address = 8'h4C;
            sweep_value   = 32'h0;
          end
          default: begin
            label         = "CONFIG write with TOLERANCE 3";
            sweep_address = CONFIG;
            sweep_value   = {16'h0, config_shadow[15:2], 2'b11};
          end
        endcase
        label = $sformatf("APB reset at offset %0d of a %s", offset, label);
        start_sweep_access();
        wait_psel();
        wait_pclk(offset);
        #(pclk_period * 0.37);
        start_time = $realtime;
        presetn    = 1'b0;
        config_unsure(16'h0);
        config_shadow = 16'h0;
        hold_reset(start_time, 0, 4);
        presetn = 1'b1;
        start_release_access(kind == 0 ? STATUS : CONFIG);
        wait_sweep_done();
        wait_release_access();
        if (sweep_aborted != (offset < 2))
          fail($sformatf("%s: access %s", label, sweep_aborted ? "abandoned" : "completed"));
        else if (!sweep_aborted && (!sweep_error || (!sweep_write && sweep_data != 0)))
          fail($sformatf("%s: access gave %08h pslverr %b", label, sweep_data, sweep_error));
        if (kind == 0)
          check_status(release_data, release_error, 32'h0, ERROR_BITS,
                       {label, ", STATUS in the first cycle after it"});
        else if (release_error || release_data != 0)
          fail($sformatf("%s: CONFIG in the first cycle after it reads %08h pslverr %b", label,
                         release_data, release_error));
        expect_status(32'h0, ERROR_BITS, {label, ", next STATUS read"});
        wait_config_copied();
      end
    end
    expect_read(CONFIG, 32'h0, "CONFIG after the APB resets in erroring accesses");

    // The master holds the access until the APB block leaves reset
    for (int offset = 0; offset < 2; offset++) begin
      expect_status(CORE_READY, ALL_BITS, "STATUS before a held access");
      held_access(offset, data, error, waits);
      if (!error)
        fail($sformatf("write to STATUS held through an APB reset at offset %0d gave no pslverr",
                       offset));
      expect_error_pair(1'b1, 32'h0, ERROR_BITS,
                        $sformatf("ACCESS_ERROR after a write held through an APB reset at offset %0d",
                                  offset));
      wait_config_copied();
    end

    // APB reset in each cycle of a counter read in core reset
    @(posedge clk);
    #(clk_period * 0.4);
    start_time = $realtime;
    rst_n = 1'b0;
    stop_sources();
    wait_clk(2);
    forget_core_state();
    hold_reset(start_time, 16, 4);
    erroring_access(1'b0, REPORTS, 32'h0, "REPORTS read in core reset");
    read_register(REPORTS, data, error, core_waits);
    if (!error || data != 0)
      fail($sformatf("REPORTS read in core reset gave %08h pslverr %b", data, error));
    expect_status(CONFIG_BUSY | ACCESS_ERROR, ALL_BITS, "STATUS after REPORTS reads in core reset");
    for (int offset = 0; offset <= core_waits + 3; offset++) begin
      string label = $sformatf("APB reset at offset %0d of a REPORTS read in core reset", offset);
      erroring_access(1'b0, TILES, 32'h0, "TILES read in core reset before the sweep");
      sweep_write   = 1'b0;
      sweep_address = REPORTS;
      sweep_value   = 32'h0;
      start_sweep_access();
      wait_psel();
      wait_pclk(offset);
      #(pclk_period * 0.37);
      start_time = $realtime;
      presetn    = 1'b0;
      config_unsure(16'h0);
      config_shadow = 16'h0;
      hold_reset(start_time, 0, 4);
      presetn = 1'b1;
      start_release_access(CONFIG);
      wait_sweep_done();
      wait_release_access();
      if (!sweep_aborted && (!sweep_error || sweep_data != 0))
        fail($sformatf("%s: access gave %08h pslverr %b", label, sweep_data, sweep_error));
      if (release_error || release_data != 0)
        fail($sformatf("%s: CONFIG in the first cycle after it reads %08h pslverr %b", label,
                       release_data, release_error));
      expect_status(CONFIG_BUSY, ALL_BITS, {label, ", next STATUS read"});
    end
    rst_n = 1'b1;
    config_sure(config_shadow);
    wait_config_copied();
    expect_status(CORE_READY, ALL_BITS, "STATUS after the APB resets in core reset");

    // Core reset in a counter read: ACCESS_ERROR follows its pslverr. The
    // reset moves by 3 clk periods, and by single periods over the last
    // steps wherever the outcome changes.
    offset     = 0;
    fine       = 0;
    last_error = 1'b1;
    while (offset <= (read_waits + 2) * 10 + 6) begin
      string label = $sformatf("core reset at clk %0d of a REPORTS read", offset);
      reports_before = seen_reports;
      sweep_write    = 1'b0;
      sweep_address  = REPORTS;
      sweep_value    = 32'h0;
      start_sweep_access();
      wait_psel();
      wait_clk(offset);
      #(clk_period * 0.4);
      start_time = $realtime;
      rst_n = 1'b0;
      stop_sources();
      wait_clk(2);
      forget_core_state();
      hold_reset(start_time, 16, 4);
      wait_sweep_done();
      if (sweep_aborted) fail({label, ": read cut"});
      else if (sweep_error ? sweep_data != 0 : longint'(sweep_data) != reports_before)
        fail($sformatf("%s: read gave %08h pslverr %b, %0d seen", label, sweep_data, sweep_error,
                       reports_before));
      expect_error_pair(sweep_error, 32'h0, ERROR_BITS, {label, ", STATUS in core reset"});
      rst_n = 1'b1;
      config_sure(config_shadow);
      wait_config_copied();

      if (fine == 0 && offset > 0 && sweep_error != last_error) begin
        fine = 3;
        offset -= 2;
      end else begin
        if (fine > 0) fine--;
        offset += fine > 0 ? 1 : 3;
      end
      last_error = sweep_error;
    end
    expect_status(CORE_READY, ALL_BITS, "STATUS after the core resets in counter reads");
  endtask

  task automatic run_resets();
    int          sweep_tile = phase_first(6);
    logic [15:0] setting_a  = tile_config(sweep_tile, 0);
    logic [15:0] setting_b  = tile_config(sweep_tile, 1);
    longint      start;
    int          copy_cycles;
    int          read_waits;
    longint      reports_before;
    realtime     start_time;
    logic [31:0] data;
    bit          error;
    int          waits;

    // Power-up tiles were offered in the first cycle after the release
    wait_release_access();
    if (release_error) fail("STATUS read after power-up gave pslverr");
    check_status(release_data, release_error, 32'h0, ERROR_BITS,
                 "STATUS in the first cycle after power-up");
    wait_sources(20000);
    drain();
    expect_read(CONFIG, 32'h0, "CONFIG after power-up");
    check_counters();

    // Core reset alone in traffic; the next tiles use the CONFIG that APB reads
    write_config(setting_a);
    start_phase(1);
    wait_clk($urandom_range(40, 120));
    erroring_access(1'b1, STATUS, 32'h0, "write to STATUS before a core reset in traffic");
    core_reset(phase_first(2), phase_first(2) + phase_count(2), CONFIG);
    wait_release_access();
    if (release_error || release_data[15:0] != config_shadow)
      fail($sformatf("CONFIG after core reset reads %08h, expected %04h", release_data,
                     config_shadow));
    drain();
    check_counters();
    expect_error_pair(1'b1, CORE_READY, ALL_BITS, "ACCESS_ERROR through a core reset in traffic");

    // APB reset alone in traffic: the core keeps its counts and moves to CONFIG 0
    start_phase(3);
    wait_clk($urandom_range(60, 160));
    erroring_access(1'b0, 8'h44, 32'h0, "read of unmapped 44 before an APB reset in traffic");
    apb_reset(STATUS);
    wait_release_access();
    if (release_error) fail("STATUS read after APB reset gave pslverr");
    check_status(release_data, release_error, 32'h0, ERROR_BITS,
                 "STATUS in the first cycle after an APB reset in traffic");
    wait_config_copied();
    expect_read(CONFIG, 32'h0, "CONFIG after APB reset");
    drain();
    check_counters();

    // Both resets in traffic
    write_config(setting_a);
    start_phase(4);
    wait_clk($urandom_range(40, 120));
    erroring_access(1'b1, TILES, 32'h0, "write to TILES before both resets in traffic");
    both_resets(phase_first(5), phase_first(5) + phase_count(5), CONFIG);
    wait_release_access();
    if (release_error || release_data != 32'h0)
      fail($sformatf("CONFIG after both resets reads %08h pslverr %b", release_data, release_error));
    drain();
    check_counters();
    expect_status(CORE_READY, ALL_BITS, "STATUS after both resets in traffic");

    // Core reset release as the APB block sees it. The core reset state rises
    // at the fifth clk edge after rst_n and passes two pclk flip-flops, so a
    // counter read set up for the second pclk edge after that clk edge must
    // still end with PSLVERR. Each turn moves the release by one clk period
    // against pclk, so some turn puts a pclk edge in the clk period before it.
    for (int offset = 0; offset <= 10; offset++) begin
      wait_pclk(1);
      wait_clk(offset);
      core_reset(-1, -1, 8'hFF);
      wait_clk(5);
      wait_pclk(1);
      start_release_access(REPORTS);
      wait_release_access();
      if (!release_error || release_data != 0)
        fail($sformatf("release %0d: REPORTS set up at the second pclk edge after clk edge 5 gave %08h pslverr %b",
                       offset, release_data, release_error));
      wait_config_copied();
    end
    check_counters();

    // Length of one CONFIG copy and of one counter read
    start = cycle;
    write_config(setting_a);
    copy_cycles = int'(cycle - start);
    read_register(REPORTS, data, error, read_waits);
    $display("CONFIG copy within %0d cycles, counter read %0d wait states", copy_cycles, read_waits);

    // Core reset in each cycle of a CONFIG copy
    for (int offset = 0; offset <= copy_cycles + 20; offset++) begin
      sweep_write   = 1'b1;
      sweep_address = CONFIG;
      sweep_value   = {16'h0, config_shadow == setting_a ? setting_b : setting_a};
      config_unsure(sweep_value[15:0]);
      start_sweep_access();
      wait_psel();
      wait_clk(offset);
      #(clk_period * 0.4);
      start_time = $realtime;
      rst_n = 1'b0;
      stop_sources();
      wait_clk(2);
      forget_core_state();
      arm_tile(sweep_tile, sweep_tile + 1);
      hold_reset(start_time, 16, 4);
      wait_sweep_done();
      if (sweep_aborted) fail("CONFIG write cut during core reset");
      if (!sweep_error) config_shadow = sweep_value[15:0];
      rst_n = 1'b1;
      config_sure(config_shadow);
      start_release_access(CONFIG);
      wait_release_access();
      if (release_error || release_data[15:0] != config_shadow)
        fail($sformatf("sweep %0d: CONFIG reads %08h after core reset, expected %04h", offset,
                       release_data, config_shadow));
      wait_tile_done(sweep_tile, 20000);
    end
    check_counters();

    // APB reset in each pclk cycle of a CONFIG copy
    for (int offset = 0; offset <= copy_cycles / 10 + 3; offset++) begin
      sweep_write   = 1'b1;
      sweep_address = CONFIG;
      sweep_value   = {16'h0, setting_a};
      config_unsure(setting_a);
      start_sweep_access();
      wait_psel();
      wait_pclk(offset);
      #(pclk_period * 0.37);
      start_time = $realtime;
      presetn    = 1'b0;
      config_unsure(16'h0);
      config_shadow = 16'h0;
      hold_reset(start_time, 0, 4);
      presetn = 1'b1;
      start_release_access(STATUS);
      wait_sweep_done();
      wait_release_access();
      if (release_error) fail($sformatf("sweep %0d: STATUS after APB reset gave pslverr", offset));
      check_status(release_data, release_error, 32'h0, ERROR_BITS,
                   $sformatf("sweep %0d: STATUS in the first cycle after an APB reset in a copy",
                             offset));
      wait_config_copied();
      expect_read(CONFIG, 32'h0, "CONFIG after APB reset in a copy");
      replay(sweep_tile);
    end
    check_counters();

    // Core reset in each cycle of a counter read
    for (int offset = 0; offset <= (read_waits + 4) * 10; offset++) begin
      reports_before        = seen_reports;
      sweep_write   = 1'b0;
      sweep_address = REPORTS;
      sweep_value   = 32'h0;
      start_sweep_access();
      wait_psel();
      wait_clk(offset);
      #(clk_period * 0.4);
      start_time = $realtime;
      rst_n = 1'b0;
      stop_sources();
      wait_clk(2);
      forget_core_state();
      arm_tile(sweep_tile, sweep_tile + 1);
      hold_reset(start_time, 16, 4);
      rst_n = 1'b1;
      config_sure(config_shadow);

      // The swept read may end after the release, and the next access waits for it
      if (sweep_done) start_release_access(REPORTS);
      else begin
        wait_sweep_done();
        start_release_access(REPORTS);
      end
      if (sweep_aborted) fail("counter read cut by a core reset");
      else if (sweep_error ? sweep_data != 0 : (longint'(sweep_data) != reports_before && sweep_data != 0))
        fail($sformatf("sweep %0d: REPORTS read across a core reset gave %08h pslverr %b, %0d seen",
                       offset, sweep_data, sweep_error, reports_before));
      wait_release_access();
      if (release_data != 0)
        fail($sformatf("sweep %0d: REPORTS reads %08h after core reset", offset, release_data));
      expect_status(sweep_error || release_error ? ACCESS_ERROR : 32'h0, ERROR_BITS,
                    $sformatf("sweep %0d: STATUS after REPORTS reads across a core reset", offset));
      wait_tile_done(sweep_tile, 20000);
    end

    // APB reset in each pclk cycle of a counter read
    for (int offset = 0; offset <= read_waits + 4; offset++) begin
      reports_before        = seen_reports;
      sweep_write   = 1'b0;
      sweep_address = REPORTS;
      start_sweep_access();
      wait_psel();
      wait_pclk(offset);
      #(pclk_period * 0.37);
      start_time = $realtime;
      presetn    = 1'b0;
      config_unsure(16'h0);
      config_shadow = 16'h0;
      hold_reset(start_time, 0, 4);
      presetn = 1'b1;
      start_release_access(REPORTS);
      wait_sweep_done();
      if (!sweep_aborted && (sweep_error || longint'(sweep_data) != reports_before))
        fail($sformatf("sweep %0d: REPORTS read before an APB reset gave %08h pslverr %b", offset,
                       sweep_data, sweep_error));
      wait_release_access();
      if (release_error || longint'(release_data) != reports_before)
        fail($sformatf("sweep %0d: REPORTS reads %08h pslverr %b after APB reset, %0d seen",
                       offset, release_data, release_error, reports_before));
      expect_status(32'h0, ERROR_BITS,
                    $sformatf("sweep %0d: STATUS after an APB reset in a counter read", offset));
      wait_config_copied();
    end
    replay(sweep_tile);
    drain();
    check_counters();

    sweep_access_error(sweep_tile, read_waits);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // The half period is taken into a variable before the delay: on the
    // plain form Verilator 5.046 stops with an internal error (V3Localize)
    // when the bench is built with tracing, as make virus-activity does.
    fork
      forever begin
        automatic real half_period = clk_period / 2.0;
        #(half_period) clk = ~clk;
      end
      begin
        #(pclk_period * 0.371);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    for (int stream = 0; stream < 2; stream++) begin
      source_index[stream]    = 0;
      source_end[stream]      = 0;
      source_tile[stream]     = 0;
      source_wait[stream]     = 0;
      source_armed[stream]    = 1'b0;
      source_stall[stream]    = 0;
      source_jump[stream]     = -1;
      source_accepted[stream] = 0;
    end
    for (int n = 0; n < TILE_LIMIT; n++) clear_tile(n);
    for (int k = 0; k < SLICES; k++) begin
      slice_count[k] = 0;
      slice_head[k]  = 0;
    end
    clear_counts();
    config_sure(16'h0);
    load_case();

    input_stalls   = test_name == "stalls";
    summaries_free = test_name == "stalls" || test_name == "dense";
    watchdog_limit = test_name == "resets" ? 400000 : 150000;

    // Both resets from power-up, at their minimum length
    if (test_name == "resets") arm_tile(phase_first(0), phase_first(0) + phase_count(0));
    hold_reset(0.0, 16, 4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    judging = 1'b1;
    if (test_name == "resets") start_release_access(STATUS);
    else wait_config_copied();

    case (test_name)
      "pause":     run_pause();
      "tolerance": run_tolerance();
      "apb":       run_apb();
      "resets":    run_resets();
      default:     run_standard();
    endcase

    $display("reports seen %0d, summaries %0d, tiles dealt %0d, tiles in flight at a CONFIG change %0d",
             seen_reports, seen_summary, seen_tiles, either_tiles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
