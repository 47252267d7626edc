// ---------------------------------------------------------------------------
// squash_record_tb.sv
// Record and slot 0 squash at one tracker edge
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module squash_record_tb;

    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS  = 3.3;
    localparam int  BANKS          = 4;
    localparam int  THREADS        = 4;
    localparam int  TRACKER_NODE   = 3;
    localparam int  NEVER          = 1 << 30;

    `include "bce_top_harness.svh"

    string        test_name;

    // Outputs as seen in the cycle after each edge
    bit [3:0] conf_valid_seen [int];
    bit [3:0] conf_high_seen [int];
    bit [3:0] throttle_seen [int];

    always @(negedge clk) begin
        conf_valid_seen[clk_edges] = fe_conf_valid;
        conf_high_seen[clk_edges]  = fe_conf_high;
        throttle_seen[clk_edges]   = fe_throttle;
    end

    // ---- Ring engine ----------------------------------------------------------

    // A word driven at a falling ring_clk edge is sampled by node 0 at the
    // next rising edge and leaves ring_out five edges later.
    bit [15:0] ring_words [$];
    int        ring_tags [$];
    int        capture_edge [$];
    int        capture_tag [$];
    bit [15:0] read_value [int];
    int        next_tag = 0;

    always @(negedge ring_clk) begin
        while (capture_edge.size() > 0 && capture_edge[0] <= ring_edges) begin
            read_value[capture_tag[0]] = ring_out;
            void'(capture_edge.pop_front());
            void'(capture_tag.pop_front());
        end
        if (ring_words.size() > 0) begin
            int tag;
            ring_in <= ring_words.pop_front();
            tag     = ring_tags.pop_front();
            if (tag >= 0) begin
                capture_edge.push_back(ring_edges + 6);
                capture_tag.push_back(tag);
            end
        end else begin
            ring_in <= 16'h0000;
        end
    end

    function automatic int bank_node(int bank);
        return (bank < 2) ? bank + 1 : bank + 2;
    endfunction

    function automatic void ring_write(int node, int address, bit [15:0] data);
        ring_words.push_back({2'b11, 3'(node), 3'b000, 8'(address)});
        ring_tags.push_back(-1);
        ring_words.push_back(data);
        ring_tags.push_back(-1);
    endfunction

    function automatic int ring_read_start(int node, int address);
        int tag;
        tag = next_tag++;
        ring_words.push_back({2'b10, 3'(node), 3'b000, 8'(address)});
        ring_tags.push_back(-1);
        ring_words.push_back(16'h0000);
        ring_tags.push_back(tag);
        return tag;
    endfunction

    task automatic ring_read_wait(int tag, output bit [15:0] value);
        int waited;
        waited = 0;
        while (!read_value.exists(tag)) begin
            @(negedge ring_clk);
            waited++;
            if (waited > 1000) begin
                fail("ring read never returned");
                value = '0;
                return;
            end
        end
        value = read_value[tag];
        read_value.delete(tag);
    endtask

    // A write has reached the core 150 ns after it leaves the ring
    task automatic ring_settle();
        while (ring_words.size() > 0 || capture_edge.size() > 0) @(negedge ring_clk);
        repeat (22) @(negedge ring_clk);
    endtask

    // ---- Start ------------------------------------------------------------------

    task automatic start_up();
        int waited;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        waited = 0;
        while (fe_ready !== 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > 1000) begin
                fail("fe_ready never rose");
                return;
            end
        end
        repeat (10) @(negedge ring_clk);
    endtask

    // Every branch answers low, and only the listed threads throttle at one
    // low branch
    task automatic configure(bit [THREADS-1:0] throttled);
        for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 0, 0);
        for (int t = 0; t < THREADS; t++) ring_write(TRACKER_NODE, 1 + t, 16'(throttled[t]));
        ring_settle();
    endtask

    // ---- Core cycles ----------------------------------------------------------

    // Plan cycle k is driven from a falling clk edge and sampled at edge
    // plan_start + k + 1, so what is seen in cycle c is stored at plan_start + c
    core_inputs_t plan [int];
    int           plan_start;

    task automatic play(int length);
        @(negedge clk);
        plan_start = clk_edges;
        for (int k = 0; k < length; k++) begin
            drive = plan.exists(k) ? plan[k] : '0;
            @(negedge clk);
        end
        drive = '0;
    endtask

    // Both branches of one block of a lookup cycle
    function automatic void lookup(int cycle, int position, int id, int thread);
        core_inputs_t c;
        c = plan.exists(cycle) ? plan[cycle] : '0;
        for (int k = 0; k < 2; k++) begin
            c.fe_valid[2*position + k]           = 1'b1;
            c.fe_pc[16*(2*position + k) +: 16]   = 16'(256 * id + 16 * thread + 4 * k + 1);
        end
        c.fe_block_id[7*position +: 7] = 7'(id);
        c.fe_thread[2*position +: 2]   = 2'(thread);
        plan[cycle] = c;
    endfunction

    function automatic void flush(int cycle, int thread, int id, int kind, bit slot);
        core_inputs_t c;
        c = plan.exists(cycle) ? plan[cycle] : '0;
        c.be_flush_valid  = 1'b1;
        c.be_flush_thread = 2'(thread);
        c.be_flush_block  = 7'(id);
        c.be_flush_kind   = 2'(kind);
        c.be_flush_slot   = slot;
        c.be_flush_taken  = 1'b1;
        plan[cycle] = c;
    endfunction

    // ---- Checks ---------------------------------------------------------------

    // Throttle windows, high from rise to fall - 1
    int rise [THREADS];
    int fall [THREADS];
    int lowconf_expected [THREADS];

    function automatic void expect_throttle(int thread, int first, int last);
        rise[thread] = first;
        fall[thread] = last;
    endfunction

    // Low answers in cycle t + 7
    function automatic void check_answers();
        foreach (plan[t]) begin
            int seen;
            seen = plan_start + t + 7;
            if (plan[t].fe_valid == 4'd0) continue;
            expect_equal($sformatf("fe_conf_valid in cycle %0d", t + 7), conf_valid_seen[seen], plan[t].fe_valid);
            expect_equal($sformatf("fe_conf_high in cycle %0d", t + 7), conf_high_seen[seen] & plan[t].fe_valid, 0);
        end
    endfunction

    // First wrong cycle of each bit
    function automatic void check_throttle(int last_seen);
        for (int t = 0; t < THREADS; t++) begin
            int wrong;
            wrong = 0;
            for (int cycle = 1; plan_start + cycle <= last_seen; cycle++) begin
                bit expected;
                bit seen;
                expected = (cycle >= rise[t]) && (cycle < fall[t]);
                seen     = throttle_seen[plan_start + cycle][t];
                checks++;
                if (seen != expected) begin
                    if (wrong == 0) fail($sformatf("fe_throttle[%0d] in cycle %0d: seen %0d, expected %0d", t, cycle,
                                                   seen, expected));
                    wrong++;
                end
            end
            if (wrong > 0) fail($sformatf("fe_throttle[%0d] wrong in %0d cycles up to cycle %0d", t, wrong,
                                          last_seen - plan_start));
        end
    endfunction

    // The snapshot lags the counts by about 6 ring cycles, so the reads
    // start once the last event is 120 cycles old
    task automatic finish_case(int length);
        bit [15:0] value;
        int        tags [THREADS];
        string     counts;

        play(length);
        repeat (120) @(negedge clk);
        for (int t = 0; t < THREADS; t++) tags[t] = ring_read_start(TRACKER_NODE, 'h20 + t);
        for (int t = 0; t < THREADS; t++) begin
            ring_read_wait(tags[t], value);
            expect_equal($sformatf("LOWCONF_T%0d", t), value, lowconf_expected[t]);
            counts = {counts, $sformatf(" %0d", value)};
        end
        @(negedge clk);

        // The sample of this edge can still be pending, so it is left out
        check_answers();
        check_throttle(clk_edges - 1);
        $display("%s: LOWCONF_T0..T3%s, fe_throttle %b in cycle %0d", test_name, counts, fe_throttle,
                 clk_edges - plan_start);
    endtask

    // ---- given: thread 1 records id 48 at thread 0's squash of it ------------

    // The squash is applied after the record, so block 48 ends invalid and
    // the kind 2 flush that names it is ignored. Block 11 keeps its two low
    // branches, which throttle thread 1 from edge 35 on.
    task automatic test_given();
        // Lookups and flushes
        configure(4'b0010);
        lookup(0, 0, 48, 0);
        lookup(14, 0, 48, 1);
        flush(20, 0, 48, 1, 1'b0);
        lookup(24, 0, 11, 1);
        flush(40, 1, 48, 2, 1'b0);

        // Expected throttle and counts
        expect_throttle(1, 36, NEVER);
        lowconf_expected = '{0, 2, 0, 0};
        finish_case(60);
    endtask

    // ---- threads: thread 0 records id 101 at thread 3's squash of it ---------

    // The record is block 1 of its cycle and the flushing thread has the
    // higher number. Thread 3's older block 100 is kept by its own squash,
    // so thread 3 throttles from edge 11 to the end.
    task automatic test_threads();
        // Lookups and flushes
        configure(4'b1001);
        lookup(0, 0, 100, 3);
        lookup(0, 1, 101, 3);
        lookup(14, 1, 101, 0);
        flush(20, 3, 101, 1, 1'b0);
        lookup(24, 0, 20, 0);
        flush(40, 0, 101, 3, 1'b0);

        // Expected throttle and counts
        expect_throttle(0, 36, NEVER);
        expect_throttle(3, 12, NEVER);
        lowconf_expected = '{2, 0, 0, 2};
        finish_case(60);
    endtask

    // ---- in_flight: a later flush of the invalid block moves no epoch --------

    // Thread 1's branch flush at cycle 40 names the squashed id 77 and is
    // ignored, so its epoch stays and the lookup of block 11 sampled four
    // edges before is recorded at edge 44. A flush that was taken would
    // drop that record.
    task automatic test_in_flight();
        // Lookups and flushes
        configure(4'b0110);
        lookup(0, 0, 77, 2);
        lookup(14, 0, 77, 1);
        flush(20, 2, 77, 1, 1'b0);
        lookup(36, 0, 11, 1);
        flush(40, 1, 77, 0, 1'b0);

        // Expected throttle and counts
        expect_throttle(1, 48, NEVER);
        expect_throttle(2, 12, 26);
        lowconf_expected = '{0, 2, 0, 0};
        finish_case(60);
    endtask

    // ---- Main -------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "given";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0714;
        $display("test %s period %0.4f ns", test_name, period_ns);
        for (int t = 0; t < THREADS; t++) expect_throttle(t, NEVER, NEVER);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(100000.0);
                $display("BENCH FAIL watchdog at %0t", $realtime);
                $fatal(1, "watchdog");
            end
        join_none

        start_up();
        case (test_name)
            "given":     test_given();
            "threads":   test_threads();
            "in_flight": test_in_flight();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        $display("checks %0d, cycles %0d", checks, clk_edges);
        if (checks == 0) fail("nothing checked");
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
