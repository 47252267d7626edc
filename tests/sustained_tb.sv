// ---------------------------------------------------------------------------
// sustained_tb.sv
// Sustained uniform workload that must drop no update
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module sustained_tb;

    localparam real PERIOD_NS      = 1.0714;
    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS  = 3.3;
    localparam int  BANKS          = 4;
    localparam int  SLOTS          = 4;
    localparam int  PAIRS          = 64;

    // Block ages in cycles from the lookup. Rule 3 of the Dunnart-BCE
    // Interface asks for at least 12 before the back end names a block.
    localparam int  RESOLVE_AGE    = 14;
    localparam int  RETIRE_AGE     = 20;
    localparam int  KEPT_CYCLES    = 32;

    localparam int  RESOLVED_PER_MILLE   = 600;
    localparam int  MISPREDICT_PER_MILLE = 100;

    // A bank takes at most four updates a cycle, so reads this far apart
    // still see every wrap of its 16-bit counts
    localparam int  INTERVAL_LIMIT = 8192;
    localparam int  READY_LIMIT    = 1000;
    localparam int  RING_LIMIT     = 400;

    // ---- Ports and design ---------------------------------------------------

    logic        clk             = 1'b0;
    logic        ring_clk        = 1'b0;
    logic        rst_n           = 1'b0;
    logic        ring_rst_n      = 1'b0;
    logic [3:0]  fe_valid        = '0;
    logic [63:0] fe_pc           = '0;
    logic [11:0] fe_tage         = '0;
    logic [31:0] fe_margin       = '0;
    logic [3:0]  fe_pred_taken   = '0;
    logic [13:0] fe_block_id     = '0;
    logic [3:0]  fe_thread       = '0;
    logic [3:0]  be_res_valid    = '0;
    logic [27:0] be_res_block    = '0;
    logic [3:0]  be_res_slot     = '0;
    logic [3:0]  be_res_mispred  = '0;
    logic [1:0]  be_ret_valid    = '0;
    logic [13:0] be_ret_block    = '0;
    logic [15:0] ring_in         = 16'h0000;
    wire  [3:0]  fe_conf_valid;
    wire  [3:0]  fe_conf_high;
    wire  [7:0]  fe_prio_order;
    wire  [3:0]  fe_throttle;
    wire         fe_ready;
    wire  [15:0] ring_out;
    wire  [21:0] scan_out;

    dunnart_bce dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .fe_valid        (fe_valid),
        .fe_pc           (fe_pc),
        .fe_tage         (fe_tage),
        .fe_margin       (fe_margin),
        .fe_pred_taken   (fe_pred_taken),
        .fe_block_id     (fe_block_id),
        .fe_thread       (fe_thread),
        .fe_conf_valid   (fe_conf_valid),
        .fe_conf_high    (fe_conf_high),
        .fe_prio_order   (fe_prio_order),
        .fe_throttle     (fe_throttle),
        .fe_ready        (fe_ready),
        .rn_icount       (32'd0),
        .be_res_valid    (be_res_valid),
        .be_res_block    (be_res_block),
        .be_res_slot     (be_res_slot),
        .be_res_mispred  (be_res_mispred),
        .be_ret_valid    (be_ret_valid),
        .be_ret_block    (be_ret_block),
        .be_flush_valid  (1'b0),
        .be_flush_thread (2'd0),
        .be_flush_block  (7'd0),
        .be_flush_slot   (1'b0),
        .be_flush_taken  (1'b0),
        .be_flush_kind   (2'd0),
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (22'd0),
        .scan_out        (scan_out)
    );

    // ---- Settings and reporting ---------------------------------------------

    int seed;
    int cycles;
    int status_interval;
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 25) $display("error at %0t: %s", $realtime, text);
    endfunction

    // xorshift64*, so that a seed gives the same stimulus in every simulator
    bit [63:0] random_state;

    function automatic bit [31:0] random_word();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function automatic bit chance(int per_mille);
        return (random_word() % 1000) < per_mille;
    endfunction

    // ---- Clocks and edge counts ---------------------------------------------

    int clk_edges  = 0;
    int ring_edges = 0;
    int start_edge = 0;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    always @(posedge clk)      clk_edges++;
    always @(posedge ring_clk) ring_edges++;

    // Workload cycle presented at this moment, counted from the first cycle
    // with fe_ready 1
    function automatic int now_cycle();
        return clk_edges - start_edge;
    endfunction

    // Answers shown in the cycle after each edge
    longint answers = 0;

    always @(posedge clk) begin
        answers += $countones(fe_conf_valid);
    end

    // ---- Ring engine ----------------------------------------------------------

    // A word driven at a falling ring_clk edge is sampled by node 0 at the
    // next rising edge and leaves ring_out after five more.
    bit [15:0] ring_words [$];
    int        ring_tags [$];
    int        return_edge [$];
    int        return_tag [$];
    bit [15:0] returned [16];
    int        reads_waiting = 0;

    always @(negedge ring_clk) begin
        while (return_edge.size() > 0 && return_edge[0] <= ring_edges) begin
            returned[return_tag[0]] = ring_out;
            void'(return_edge.pop_front());
            void'(return_tag.pop_front());
            reads_waiting--;
        end
        if (ring_words.size() > 0) begin
            int tag;
            ring_in <= ring_words.pop_front();
            tag = ring_tags.pop_front();
            return_edge.push_back(ring_edges + 6);
            return_tag.push_back(tag);
        end else begin
            ring_in <= 16'h0000;
        end
    end

    function automatic int bank_node(int bank);
        return (bank < 2) ? bank + 1 : bank + 2;
    endfunction

    // ---- Status counts ----------------------------------------------------------

    localparam bit [7:0] UPDATES_APPLIED = 8'h12;
    localparam bit [7:0] UPDATES_DROPPED = 8'h13;

    bit [15:0] seen_applied [BANKS];
    bit [15:0] seen_dropped [BANKS];
    longint    total_applied [BANKS];
    longint    total_dropped [BANKS];
    longint    sent [BANKS];
    int        first_drop_cycle [BANKS];
    int        clean_cycle [BANKS];
    int        last_read_cycle = 0;
    int        reads_done = 0;

    // Both counts of every bank in one train of transfers. Each command word
    // must come back with ack set.
    task automatic read_status(output bit ok);
        int        waited;
        bit [15:0] command;

        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < 2; r++) begin
                command = {2'b10, 3'(bank_node(b)), 3'b000, (r == 0) ? UPDATES_APPLIED : UPDATES_DROPPED};
                ring_words.push_back(command);
                ring_tags.push_back(4 * b + 2 * r);
                ring_words.push_back(16'h0000);
                ring_tags.push_back(4 * b + 2 * r + 1);
            end
        end
        reads_waiting += 16;

        waited = 0;
        while (reads_waiting > 0 && waited < RING_LIMIT) begin
            @(negedge ring_clk);
            waited++;
        end
        ok = (reads_waiting == 0);
        if (!ok) begin
            fail($sformatf("status reads did not return within %0d ring cycles", RING_LIMIT));
            return;
        end

        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < 2; r++) begin
                if (!returned[4 * b + 2 * r][10]) begin
                    fail($sformatf("bank %0d register %0h read not acknowledged", b,
                                   (r == 0) ? UPDATES_APPLIED : UPDATES_DROPPED));
                    ok = 0;
                end
            end
        end
        if (!ok) return;

        // Wrapping counts, accumulated by difference
        for (int b = 0; b < BANKS; b++) begin
            bit [15:0] applied;
            bit [15:0] dropped;
            applied = returned[4 * b + 1];
            dropped = returned[4 * b + 3];
            total_applied[b] += longint'(16'(applied - seen_applied[b]));
            total_dropped[b] += longint'(16'(dropped - seen_dropped[b]));
            seen_applied[b] = applied;
            seen_dropped[b] = dropped;
            if (total_dropped[b] == 0) begin
                clean_cycle[b] = now_cycle();
            end else if (first_drop_cycle[b] < 0) begin
                first_drop_cycle[b] = now_cycle();
                $display("drop: bank %0d UPDATES_DROPPED %0d at cycle %0d, 0 at cycle %0d", b, total_dropped[b],
                         first_drop_cycle[b], clean_cycle[b]);
            end
        end
        last_read_cycle = now_cycle();
        reads_done++;
    endtask

    function automatic string per_bank(longint values [BANKS]);
        return $sformatf("%0d %0d %0d %0d", values[0], values[1], values[2], values[3]);
    endfunction

    // ---- Workload -----------------------------------------------------------------

    bit [15:0] history [4];
    bit [14:0] slot_index [KEPT_CYCLES][SLOTS];
    bit [6:0]  block_id [KEPT_CYCLES][2];
    int        block_pair [KEPT_CYCLES];
    int        free_pairs [$];
    longint    resolutions = 0;
    longint    mispredictions = 0;
    bit        workload_done = 0;

    function automatic bit [14:0] hash_index(bit [15:0] pc, bit [15:0] thread_history);
        bit [15:0] mixed;
        mixed = pc ^ {thread_history[7:0], thread_history[15:8]};
        return {mixed[15] ^ mixed[14], mixed[13:0]};
    endfunction

    // Every lookup of a cycle hashes with the histories of the cycles before
    // it, and the directions then enter in slot order
    function automatic void present_lookups(int cycle);
        int        kept;
        int        pick;
        int        pair;
        bit        swap;
        bit [1:0]  thread [2];
        bit [15:0] pc;

        kept = cycle % KEPT_CYCLES;
        pick = random_word() % free_pairs.size();
        pair = free_pairs[pick];
        free_pairs.delete(pick);
        swap = 1'(random_word());
        block_pair[kept]  = pair;
        block_id[kept][0] = 7'(2 * pair + swap);
        block_id[kept][1] = 7'(2 * pair + 1 - swap);

        for (int b = 0; b < 2; b++) begin
            thread[b] = 2'(random_word());
            fe_block_id[7*b +: 7] = block_id[kept][b];
            fe_thread[2*b +: 2]   = thread[b];
        end
        for (int s = 0; s < SLOTS; s++) begin
            pc = 16'(random_word());
            fe_valid[s]          = 1'b1;
            fe_pc[16*s +: 16]    = pc;
            fe_tage[3*s +: 3]    = 3'(random_word());
            fe_margin[8*s +: 8]  = 8'(random_word());
            fe_pred_taken[s]     = 1'(random_word());
            slot_index[kept][s]  = hash_index(pc, history[thread[s/2]]);
        end
        for (int s = 0; s < SLOTS; s++) begin
            history[thread[s/2]] = {history[thread[s/2]][14:0], fe_pred_taken[s]};
        end
    endfunction

    function automatic void present_resolutions(int cycle);
        int kept;
        kept = cycle % KEPT_CYCLES;
        for (int s = 0; s < SLOTS; s++) begin
            if (chance(RESOLVED_PER_MILLE)) begin
                be_res_valid[s]         = 1'b1;
                be_res_block[7*s +: 7]  = block_id[kept][s/2];
                be_res_slot[s]          = 1'(s % 2);
                be_res_mispred[s]       = chance(MISPREDICT_PER_MILLE);
                resolutions++;
                if (be_res_mispred[s]) mispredictions++;
            end
        end
    endfunction

    // Block 0 retires first, keeping fetch order within a thread. Each
    // retirement sends one update per live branch to the bank of its index.
    function automatic void present_retirements(int cycle);
        int kept;
        kept = cycle % KEPT_CYCLES;
        be_ret_valid = 2'b11;
        be_ret_block = {block_id[kept][1], block_id[kept][0]};
        for (int s = 0; s < SLOTS; s++) sent[slot_index[kept][s][1:0]]++;
        free_pairs.push_back(block_pair[kept]);
    endfunction

    task automatic run_workload();
        for (int cycle = 0; cycle < cycles + RETIRE_AGE; cycle++) begin
            fe_valid       = '0;
            be_res_valid   = '0;
            be_res_mispred = '0;
            be_ret_valid   = '0;
            if (cycle < cycles) present_lookups(cycle);
            if (cycle >= RESOLVE_AGE && cycle - RESOLVE_AGE < cycles) present_resolutions(cycle - RESOLVE_AGE);
            if (cycle >= RETIRE_AGE) present_retirements(cycle - RETIRE_AGE);
            @(negedge clk);
        end
        fe_valid     = '0;
        be_res_valid = '0;
        be_ret_valid = '0;
        workload_done = 1;
    endtask

    bit watch_done = 0;

    task automatic watch_status();
        bit ok;
        int next_read;
        next_read = status_interval;
        while (!workload_done) begin
            @(negedge clk);
            if (now_cycle() >= next_read && !workload_done) begin
                read_status(ok);
                next_read = now_cycle() + status_interval;
                $display("status at cycle %0d: applied %s, dropped %s", last_read_cycle, per_bank(total_applied),
                         per_bank(total_dropped));
            end
        end
        watch_done = 1;
    endtask

    // ---- Start --------------------------------------------------------------------

    task automatic start_up(output bit ready);
        int waited;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        waited = 0;
        while (fe_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        ready = (fe_ready === 1'b1);
        if (!ready) fail($sformatf("fe_ready still low %0d cycles after the core reset", READY_LIMIT));
    endtask

    // ---- Verdict --------------------------------------------------------------------

    task automatic finish_run(string cause);
        string verdict;

        if (cause != "") fail(cause);
        for (int b = 0; b < BANKS; b++) begin
            if (first_drop_cycle[b] >= 0) begin
                $display("bank %0d: %0d updates sent, %0d applied, %0d dropped, first seen at cycle %0d, none at %0d", b,
                         sent[b], total_applied[b], total_dropped[b], first_drop_cycle[b], clean_cycle[b]);
            end else begin
                $display("bank %0d: %0d updates sent, %0d applied, %0d dropped", b, sent[b], total_applied[b],
                         total_dropped[b]);
            end
        end
        $display("workload: %0d cycles, %0d resolutions, %0d mispredicted, %0d status reads", cycles, resolutions,
                 mispredictions, reads_done);
        if (cycles > 0) begin
            longint received_all;
            received_all = 0;
            for (int b = 0; b < BANKS; b++) received_all += total_applied[b] + total_dropped[b];
            $display("throughput: %0.3f lookups and %0.3f updates per cycle", real'(answers) / real'(cycles),
                     real'(received_all) / real'(cycles));
        end

        verdict = (errors == 0) ? "PASS" : "FAIL";
        $display("sustained seed %0d, %0d cycles, dropped per bank %s: %s", seed, cycles, per_bank(total_dropped),
                 verdict);
        if (errors != 0) $fatal(1, "sustained workload failed with %0d errors", errors);
        $finish;
    endtask

    initial begin
        bit ready;
        bit ok;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 60000;
        if (!$value$plusargs("status_interval=%d", status_interval)) status_interval = 1000;
        $display("sustained workload: seed %0d, %0d cycles, status read every %0d cycles", seed, cycles,
                 status_interval);

        random_state = {32'(seed), 32'h9E3779B9} ^ 64'hD1B54A32D192ED03;
        repeat (4) void'(random_word());
        for (int p = 0; p < PAIRS; p++) free_pairs.push_back(p);
        for (int b = 0; b < BANKS; b++) begin
            first_drop_cycle[b] = -1;
            clean_cycle[b]      = 0;
        end

        if (cycles < 1) finish_run("no cycles to run");
        if (status_interval < 1 || status_interval > INTERVAL_LIMIT) begin
            finish_run($sformatf("status interval %0d outside 1 to %0d", status_interval, INTERVAL_LIMIT));
        end

        // Simulated time limit: reset, the run, the drain and the last reads
        fork
            begin
                #((real'(cycles) + 5000.0) * PERIOD_NS * 1.5 + 20000.0);
                finish_run("simulated time limit reached");
            end
        join_none

        start_up(ready);
        if (!ready) finish_run("");
        start_edge = clk_edges;

        fork
            watch_status();
        join_none
        run_workload();
        while (!watch_done) @(negedge clk);

        // The last updates reach the banks 6 cycles after their retirement,
        // and a snapshot is at most about 6 ring cycles old
        repeat (30) @(negedge clk);
        repeat (25) @(negedge ring_clk);
        read_status(ok);
        if (!ok) finish_run("no final status read");

        // Every sent update was applied or dropped. The bank of an update is
        // index[1:0] of its branch (Dunnart-BCE Interface, section 5.1).
        for (int b = 0; b < BANKS; b++) begin
            if (total_dropped[b] != 0) begin
                fail($sformatf("bank %0d dropped %0d updates, first seen at cycle %0d", b, total_dropped[b],
                               first_drop_cycle[b]));
            end
            if (total_applied[b] + total_dropped[b] != sent[b]) begin
                fail($sformatf("bank %0d: %0d applied and %0d dropped, %0d sent", b, total_applied[b],
                               total_dropped[b], sent[b]));
            end
        end
        if (answers != 4 * longint'(cycles)) begin
            fail($sformatf("%0d answers to %0d lookups", answers, 4 * longint'(cycles)));
        end
        finish_run("");
    end

endmodule
