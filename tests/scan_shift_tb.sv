// ---------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain of a routed netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    logic              clk      = 1'b0;
    logic              ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    // ---- Clocks -------------------------------------------------------------

    // Both clocks run at the shift period and in phase
    always #5.0 clk      = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    // ---- Patterns -----------------------------------------------------------

    // Each chain takes twice its length in bits: a lone one in a field of
    // zeros, then alternating ones and zeros
    function automatic logic pattern_bit(int chain, int position);
        int length = CHAIN_LENGTH[chain];
        if (position < length) begin
            return position == 0;
        end
        return (position - length) % 2 == 0;
    endfunction

    function automatic int pattern_length(int chain);
        return 2 * CHAIN_LENGTH[chain];
    endfunction

    // ---- Shift and compare --------------------------------------------------

    int    compared      [CHAINS];
    int    mismatches    [CHAINS];
    int    first_bad     [CHAINS];
    logic  first_got     [CHAINS];
    logic  first_wanted  [CHAINS];
    int    cycles;
    string name;

    initial begin
        if (!$value$plusargs("name=%s", name)) begin
            name = "scan_shift";
        end

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
            if (pattern_length(chain) + CHAIN_LENGTH[chain] > cycles) begin
                cycles = pattern_length(chain) + CHAIN_LENGTH[chain];
            end
        end

        // Inputs change on the falling edge and the outputs are read there,
        // half a period away from every capturing edge.
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int   position = cycle - CHAIN_LENGTH[chain];
                automatic logic wanted;
                if (position >= 0 && position < pattern_length(chain)) begin
                    wanted = pattern_bit(chain, position) ^ CHAIN_INVERTS[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== wanted) begin
                        if (mismatches[chain] == 0) begin
                            first_bad[chain]    = position;
                            first_got[chain]    = scan_out[chain];
                            first_wanted[chain] = wanted;
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = cycle < pattern_length(chain) ? pattern_bit(chain, cycle) : 1'b0;
            end
        end

        report();
    end

    // ---- Report -------------------------------------------------------------

    task automatic report();
        int    failed = 0;
        string clock;
        string polarity;
        string verdict;
        for (int chain = 0; chain < CHAINS; chain++) begin
            clock    = CHAIN_RING[chain] ? "ring_clk" : "clk     ";
            polarity = CHAIN_INVERTS[chain] ? "inverted" : "same    ";
            if (mismatches[chain] != 0) begin
                verdict = $sformatf("FAIL %0d of %0d bits differ, first at bit %0d: %b for %b",
                                    mismatches[chain], compared[chain], first_bad[chain],
                                    first_got[chain], first_wanted[chain]);
            end else if (CHAIN_FAULTS[chain] != 0) begin
                verdict = "FAIL shifts, but the netlist differs from the stitching report";
            end else begin
                verdict = $sformatf("PASS %0d bits", compared[chain]);
            end
            if (verdict.substr(0, 3) == "FAIL") begin
                failed++;
            end
            $display("chain %2d  %s  %s  %5d stages  %s  %s", chain, CHAIN_OWNER[chain], clock,
                     CHAIN_LENGTH[chain], polarity, verdict);
        end

        if (failed == 0) begin
            $display("PASS %s", name);
            $finish;
        end
        $display("FAIL %s %0d of %0d chains fail", name, failed, CHAINS);
        $fatal(1, "scan shift failed");
    endtask

endmodule
