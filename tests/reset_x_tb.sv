// ---------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of the outputs after both resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS  = 1.0714;
    localparam real RING_PERIOD_NS = 10.0;

    // Reset timing in clk cycles
    localparam int HOLD_CYCLES  = 100;
    localparam int SETTLE       = 5;
    localparam int READY_LIMIT  = 400;
    localparam int AFTER_READY  = 200;

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    `include "reset_ports.svh"

    // ---- Clocks -------------------------------------------------------------

    always #(CLK_PERIOD_NS / 2.0)  clk      = ~clk;
    always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

    // ---- Sequence -----------------------------------------------------------

    int    unknown_cycles [OUTPUTS];
    int    first_cycle    [OUTPUTS];
    string first_value    [OUTPUTS];
    int    checked        = 0;
    int    ready_cycle    = -1;
    int    answered       = 0;
    string name;

    initial begin
        if (!$value$plusargs("name=%s", name)) begin
            name = "reset_x";
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_cycles[index] = 0;
            first_cycle[index]    = -1;
        end

        // Both resets are asserted from the start with every input idle and
        // held for 100 clk cycles, which is ten ring_clk cycles.
        drive_inputs(1'b0);
        repeat (HOLD_CYCLES) @(negedge clk);

        // Release away from the edges of both clocks
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        // The logic runs from the fifth edge after release
        repeat (SETTLE) @(negedge clk);

        for (int cycle = SETTLE; cycle < SETTLE + READY_LIMIT + AFTER_READY; cycle++) begin
            @(negedge clk);
            sample_outputs();
            checked++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if (output_unknown[index]) begin
                    if (unknown_cycles[index] == 0) begin
                        first_cycle[index] = cycle;
                        first_value[index] = output_value[index];
                    end
                    unknown_cycles[index]++;
                end
            end

            if (fe_conf_valid !== '0) begin
                answered++;
            end

            // Traffic starts once fe_ready is seen at the port
            if (ready_cycle < 0 && fe_ready === 1'b1) begin
                ready_cycle = cycle;
            end
            drive_inputs(ready_cycle >= 0);

            if (ready_cycle < 0 && cycle >= READY_LIMIT) begin
                break;
            end
            if (ready_cycle >= 0 && cycle >= ready_cycle + AFTER_READY) begin
                break;
            end
        end

        report();
    end

    // ---- Report -------------------------------------------------------------

    task automatic report();
        int    failed = 0;
        string reason = "";
        string ready  = ready_cycle < 0 ? "fe_ready did not rise" : $sformatf("fe_ready rose in cycle %0d", ready_cycle);

        $display("checked %0d clk cycles from cycle %0d after release, %s, answers in %0d cycles",
                 checked, SETTLE, ready, answered);
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_cycles[index] == 0) begin
                $display("%s [%0d bits] %s: known in every cycle", OUTPUT_NAME[index],
                         OUTPUT_WIDTH[index], OUTPUT_WHEN[index]);
            end else begin
                failed++;
                $display("%s [%0d bits] %s: unknown in %0d cycles, first in cycle %0d as %s",
                         OUTPUT_NAME[index], OUTPUT_WIDTH[index], OUTPUT_WHEN[index],
                         unknown_cycles[index], first_cycle[index], first_value[index]);
            end
        end

        if (failed != 0) begin
            reason = $sformatf("%0d of %0d outputs are unknown after reset", failed, OUTPUTS);
        end
        if (ready_cycle < 0) begin
            reason = {reason, reason == "" ? "" : ", ", $sformatf("fe_ready did not rise within %0d cycles", READY_LIMIT)};
        end
        if (reason != "") begin
            $display("FAIL %s %s", name, reason);
            $fatal(1, "reset check failed");
        end
        $display("PASS %s", name);
        $finish;
    endtask

endmodule
