// ============================================================================
// scan_shift_tb.sv    pseudo-random shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb #(
    parameter int CHAINS = 4
);

    // ---------------------------------------------------------------- design
    // scan_shift.py sets CHAINS and writes the instance of the netlist under
    // test, with its clocks on clock and every other input held.
    logic              clock   = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "scan_shift_dut.svh"

    always #5 clock = ~clock;

    // ---------------------------------------------------------------- run settings
    int unsigned cycles;
    int unsigned length     [CHAINS];
    int unsigned invert     [CHAINS];
    bit [30:0]   source     [CHAINS];
    bit [30:0]   expected   [CHAINS];
    int unsigned checked    [CHAINS];
    int unsigned misses     [CHAINS];
    int          first_miss [CHAINS];

    // PRBS31, x^31 + x^28 + 1
    function automatic bit [30:0] prbs_step(bit [30:0] state);
        return {state[29:0], state[30] ^ state[27]};
    endfunction

    // ---------------------------------------------------------------- shift and compare
    // Data goes in at the falling edge and the chain moves at the rising one,
    // so at the falling edge of cycle c every chain of length L shows the bit
    // that went in at cycle c - L.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            $fatal(1, "missing +cycles");
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
                $fatal(1, "missing +length%0d", k);
            if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
                $fatal(1, "missing +invert%0d", k);
            source[k]     = 31'h2545_f491 ^ (31'(k + 1) * 31'h0137_9bd5);
            expected[k]   = source[k];
            checked[k]    = 0;
            misses[k]     = 0;
            first_miss[k] = -1;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    if (scan_out[k] !== (expected[k][30] ^ invert[k][0])) begin
                        if (misses[k] == 0)
                            first_miss[k] = cycle;
                        misses[k]++;
                    end
                    checked[k]++;
                    expected[k] = prbs_step(expected[k]);
                end
                scan_in[k] = source[k][30];
                source[k]  = prbs_step(source[k]);
            end
        end

        // ---------------------------------------------------------------- results
        for (int k = 0; k < CHAINS; k++)
            $display("RESULT %0d checked %0d misses %0d first %0d",
                     k, checked[k], misses[k], first_miss[k]);
        $display("RESULT done");
        $finish;
    end

endmodule
