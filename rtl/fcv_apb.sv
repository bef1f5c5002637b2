// ============================================================================
// fcv_apb.sv    APB slave with CONFIG, STATUS and counter reads
// ============================================================================

module fcv_apb #(
    parameter bit ACCESS_ERROR = 1'b1
) (
    input  logic        pclk,
    input  logic        reset_n,

    // ---------------------------------------------------------------- APB
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    // Address bits 1:0 and the unnamed bits of CONFIG are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  paddr,
    input  logic [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // ---------------------------------------------------------------- CONFIG copy, to clk
    output logic        config_request,
    output logic [1:0]  config_tolerance_hold,
    output logic [5:0]  config_min_shot_hold,
    input  logic        config_acknowledge,

    // ---------------------------------------------------------------- counter read, to clk
    output logic        read_request,
    output logic [3:0]  read_index,
    input  logic        read_acknowledge,
    input  logic [31:0] read_data,

    // ---------------------------------------------------------------- core reset state
    input  logic        core_running
);

    localparam logic [5:0] CONFIG_WORD        = 6'h00;
    localparam logic [5:0] STATUS_WORD        = 6'h01;
    localparam logic [5:0] FIRST_COUNTER_WORD = 6'h04;
    localparam logic [5:0] LAST_COUNTER_WORD  = 6'h0C;

    logic config_acknowledge_sync;
    logic read_acknowledge_sync;
    logic core_running_sync;

    logic [1:0]  tolerance;
    logic [5:0]  min_shot;
    logic        config_pending;
    logic        config_busy;
    logic        core_ready;
    logic        config_launch;
    logic        config_write;

    logic        read_waiting;
    logic        read_launch;
    logic        read_abort;
    logic        read_done;

    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;

    logic [5:0]  word;
    logic        active;
    logic        start;
    logic        complete;
    logic        select_config;
    logic        select_status;
    logic        select_counter;
    logic        bad_tolerance;
    logic [31:0] config_value;
    logic [31:0] status_value;

    // ---------------------------------------------------------------- synchronizers
    fcv_sync u_config_acknowledge_sync (
        .clk      (pclk),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_sync)
    );

    fcv_sync u_read_acknowledge_sync (
        .clk      (pclk),
        .data_in  (read_acknowledge),
        .data_out (read_acknowledge_sync)
    );

    fcv_sync u_core_running_sync (
        .clk      (pclk),
        .data_in  (core_running),
        .data_out (core_running_sync)
    );

    // ---------------------------------------------------------------- decode
    assign word = paddr[7:2];
    assign start = psel & !active;
    assign complete = psel & penable & pready_q;
    assign select_config = word == CONFIG_WORD;
    assign select_status = word == STATUS_WORD;
    assign select_counter = (word >= FIRST_COUNTER_WORD) && (word <= LAST_COUNTER_WORD);
    assign bad_tolerance = pwdata[1:0] == 2'd3;

    assign config_busy = config_pending | config_request | config_acknowledge_sync;
    assign core_ready = core_running_sync & !config_busy;
    assign config_value = {18'd0, min_shot, 6'd0, tolerance};

    // Release 1.3's layout has no ACCESS_ERROR register. Its base build sets
    // the parameter to 0, which elaborates exactly release 1.3's block, and
    // the register is then added in metal on a spare flip-flop. Its reset
    // goes through the data input because a spare flip-flop has no reset pin.
    if (ACCESS_ERROR) begin : g_access_error
        logic status_read;
        logic access_error;

        assign status_read = start & !pwrite & select_status;

        always_ff @(posedge pclk) begin
            if (!reset_n) begin
                access_error <= 1'b0;
            end else if (complete && pslverr_q) begin
                access_error <= 1'b1;
            end else if (status_read) begin
                access_error <= 1'b0;
            end
        end

        assign status_value = {29'd0, access_error, config_busy, core_ready};
    end else begin : g_release_1_3
        assign status_value = {30'd0, config_busy, core_ready};
    end

    // ---------------------------------------------------------------- access
    // Outputs are registered, so an access is decided in its setup phase and
    // CONFIG and STATUS complete in the first access cycle. A setup phase
    // that fell in the last cycle of an APB reset is made up in the access
    // phase, with one wait state.
    assign read_abort = read_waiting & !core_running_sync;
    assign read_done = read_request & read_acknowledge_sync;
    assign read_launch = read_waiting & !read_request & !read_acknowledge_sync & core_running_sync;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            active <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            read_waiting <= 1'b0;
            read_request <= 1'b0;
        end else if (complete) begin
            active <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            if (pwrite) begin
                pready_q <= 1'b1;
                pslverr_q <= !select_config | bad_tolerance;
            end else if (select_config || select_status) begin
                pready_q <= 1'b1;
                pslverr_q <= 1'b0;
            end else if (select_counter && core_running_sync) begin
                read_waiting <= 1'b1;
            end else begin
                pready_q <= 1'b1;
                pslverr_q <= 1'b1;
            end
        end else if (read_abort) begin
            read_waiting <= 1'b0;
            read_request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
        end else if (read_done) begin
            read_waiting <= 1'b0;
            read_request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
        end else if (read_launch) begin
            read_request <= 1'b1;
        end
    end

    // Read data and the counter index need no reset
    always_ff @(posedge pclk) begin
        if (start && !pwrite) begin
            if (select_config) begin
                prdata_q <= config_value;
            end else if (select_status) begin
                prdata_q <= status_value;
            end else begin
                prdata_q <= 32'd0;
            end
        end else if (read_done) begin
            prdata_q <= read_data;
        end
        if (start && select_counter) begin
            read_index <= 4'(word - FIRST_COUNTER_WORD);
        end
    end

    assign pready = pready_q & reset_n;
    assign pslverr = pslverr_q;
    assign prdata = prdata_q;

    // ---------------------------------------------------------------- CONFIG
    assign config_write = complete & pwrite & select_config & !pslverr_q;
    assign config_launch = config_pending & !config_request & !config_acknowledge_sync & core_running_sync;

    // A copy is repeated after either reset. While the core is in reset the
    // request is dropped and the copy stays pending.
    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            tolerance <= 2'd0;
            min_shot <= 6'd0;
            config_pending <= 1'b1;
            config_request <= 1'b0;
        end else begin
            if (config_write) begin
                tolerance <= pwdata[1:0];
                min_shot <= pwdata[13:8];
            end
            config_pending <= config_write | !core_running_sync | (config_pending & !config_launch);
            if (!core_running_sync) begin
                config_request <= 1'b0;
            end else if (config_launch) begin
                config_request <= 1'b1;
            end else if (config_acknowledge_sync) begin
                config_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (config_launch) begin
            config_tolerance_hold <= tolerance;
            config_min_shot_hold <= min_shot;
        end
    end

endmodule
