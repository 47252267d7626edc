// ---------------------------------------------------------------------------
// urgent_fill_tb.sv
// Urgent fill grants against newly allocated entries
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module urgent_fill_tb;

    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS  = 3.3;

    // u_bank0 is ring node 1
    localparam int  BANK           = 0;
    localparam int  NODE           = 1;
    localparam int  ARRAY          = 1;
    localparam int  STREAM_THREAD  = 1;
    localparam int  TRAIN_THREAD   = 2;
    localparam int  STREAM_ID      = 16;

    // Case cycles count the bank's input register edges. The lookups of
    // cycle c are plan entry CASE_START + c, and its updates retire three
    // entries earlier.
    localparam int  CASE_START     = 24;
    localparam int  FIRST_CYCLE    = -4;
    localparam int  LAST_CYCLE     = 14;
    localparam int  FILL_WAIT      = 4;
    localparam int  NEVER          = 1000;

    typedef struct {
        int blockers;
        bit swapped;
        bit chain;
    } trial_t;

    typedef struct {
        int        cycle;
        bit [14:0] index;
    } update_t;

    `include "bce_top_harness.svh"


    // Answers as seen in the cycle after each edge
    bit [7:0] answers [int];

    always @(negedge clk) begin
        answers[clk_edges] = {fe_conf_valid, fe_conf_high};
    end

    // Entries taken by the bank's update ports, read inside the bank for the
    // log only. The checks use the ports alone.
    bit [63:0] leader_log [int];

    always @(negedge clk) begin
        if (dut.u_bank0.u_wcb.leader != 4'd0) leader_log[clk_edges] = dut.u_bank0.u_wcb.leader_entry;
    end

    // ---- Ring engine ----------------------------------------------------------

    // Each word is driven at a falling ring_clk edge and sampled by node 0 at
    // the next rising edge, and it leaves ring_out after five more.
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

    function automatic void ring_write(int node, int address, bit [15:0] data);
        ring_words.push_back({2'b11, 3'(node), 3'b000, 8'(address)});
        ring_tags.push_back(-1);
        ring_words.push_back(data);
        ring_tags.push_back(-1);
    endfunction

    task automatic ring_read(int node, int address, output bit [15:0] value);
        int tag;
        int waited;
        tag = next_tag++;
        ring_words.push_back({2'b10, 3'(node), 3'b000, 8'(address)});
        ring_tags.push_back(-1);
        ring_words.push_back(16'h0000);
        ring_tags.push_back(tag);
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

    // ---- Core cycles ----------------------------------------------------------

    // One entry a cycle from the next falling clk edge. Plan entry k is
    // sampled at edge start + k + 1, where start is returned.
    task automatic play(core_inputs_t plan [int], int length, output int start);
        @(negedge clk);
        start = clk_edges;
        for (int k = 0; k < length; k++) begin
            drive = plan.exists(k) ? plan[k] : '0;
            @(negedge clk);
        end
        drive = '0;
    endtask

    task automatic idle(int count);
        drive = '0;
        repeat (count) @(negedge clk);
    endtask

    // Every prediction is not taken, so the histories stay zero and the
    // branch address is the index itself
    function automatic bit [14:0] make_index(int array, int row);
        return {4'd0, 7'(row), 2'(array), 2'(BANK)};
    endfunction

    function automatic void aim(ref core_inputs_t c, input int slot, bit [14:0] index);
        c.fe_valid[slot]         = 1'b1;
        c.fe_pc[16*slot +: 16]   = {1'b0, index};
        c.fe_tage[3*slot +: 3]   = 3'd7;
        c.fe_margin[8*slot +: 8] = 8'd255;
    endfunction

    function automatic void set_block(ref core_inputs_t c, input int position, int id, int thread);
        c.fe_block_id[7*position +: 7] = 7'(id);
        c.fe_thread[2*position +: 2]   = 2'(thread);
    endfunction

    function automatic void add_retire(ref core_inputs_t c, input int position, int id);
        c.be_ret_valid[position]        = 1'b1;
        c.be_ret_block[7*position +: 7] = 7'(id);
    endfunction

    // Squash of a thread from branch 0 of its oldest block
    function automatic core_inputs_t squash(int thread, int id);
        core_inputs_t c;
        c = '0;
        c.be_flush_valid  = 1'b1;
        c.be_flush_thread = 2'(thread);
        c.be_flush_block  = 7'(id);
        c.be_flush_kind   = 2'd1;
        return c;
    endfunction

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

    // ---- Trial ----------------------------------------------------------------

    // Lookup slots 0 to 3 name rows R0 to R3 of ARRAY in every case cycle,
    // so slot 0 leads the array and the others win only by an urgent fill of
    // their own row. Updates allocate R2 and R3 in cycle 0 and R0 and R1 in
    // cycle 4. A chain trial instead allocates a row that no lookup names in
    // each of cycles 1 to 8. Blockers in the bank's other arrays, allocated
    // in cycles -3 and -2, move the case rows to other entries.
    bit [15:0] lost_count;
    bit [15:0] lost_to_fill_count;
    int        failed_trials = 0;

    function automatic string row_names(bit [3:0] high);
        string text;
        text = "";
        for (int s = 0; s < 4; s++) begin
            if (high[s]) text = {text, (text == "") ? "" : "+", $sformatf("R%0d", s)};
        end
        return (text == "") ? "no row" : text;
    endfunction

    function automatic string pad(string text, int width);
        while (text.len() < width) text = {text, " "};
        return text;
    endfunction

    function automatic string entry_name(int edge_number, int port);
        bit [15:0] entry;
        if (!leader_log.exists(edge_number)) return "?";
        entry = leader_log[edge_number][16*port +: 16];
        for (int e = 0; e < 16; e++) begin
            if (entry == 16'(1 << e)) return $sformatf("%0d", e);
        end
        return "?";
    endfunction

    task automatic run_trial(int number, trial_t trial);
        bit [14:0]    rows [4];
        int           allocated [4];
        update_t      updates [$];
        core_inputs_t plan [int];
        int           base;
        int           blocks;
        int           start;
        int           length;
        int           edge_zero;
        int           lows;
        int           fill_lows;
        int           errors_before;
        int           winners_at [int];
        bit [3:0]     high [int];
        bit [15:0]    lost_before;
        bit [15:0]    fill_before;
        string        label;
        string        won;
        string        entries;

        label = trial.chain ? "chain of new rows" :
                $sformatf("blockers %0d, %s at cycle 4", trial.blockers, trial.swapped ? "R1 R0" : "R0 R1");
        base  = (9 * number) % 100;
        for (int k = 0; k < 4; k++) rows[k] = make_index(ARRAY, base + k);

        // Updates in retirement order
        for (int b = 0; b < trial.blockers; b++) begin
            update_t u;
            u.cycle = (b < 4) ? -3 : -2;
            u.index = make_index((ARRAY + 1 + b % 3) % 4, base + b);
            updates.push_back(u);
        end
        updates.push_back('{0, rows[2]});
        updates.push_back('{0, rows[3]});
        allocated = '{NEVER, NEVER, 0, 0};
        if (trial.chain) begin
            for (int c = 1; c <= 8; c++) updates.push_back('{c, make_index(ARRAY, base + 3 + c)});
        end else begin
            updates.push_back('{4, rows[trial.swapped ? 1 : 0]});
            updates.push_back('{4, rows[trial.swapped ? 0 : 1]});
            allocated[0] = 4;
            allocated[1] = 4;
        end

        // Training blocks, one a cycle from entry 0, two updates a block. A
        // cycle's blocks retire together in positions 0 and 1, so update
        // port k carries the k-th update of its cycle.
        blocks = 0;
        for (int i = 0; i < updates.size();) begin
            int           cycle;
            int           position;
            core_inputs_t retire;
            cycle    = updates[i].cycle;
            position = 0;
            retire   = '0;
            while (i < updates.size() && updates[i].cycle == cycle) begin
                core_inputs_t c;
                c = '0;
                set_block(c, 0, blocks, TRAIN_THREAD);
                aim(c, 0, updates[i].index);
                if (i + 1 < updates.size() && updates[i + 1].cycle == cycle) aim(c, 1, updates[i + 1].index);
                plan[blocks] = c;
                add_retire(retire, position, blocks);
                i += (c.fe_valid[1]) ? 2 : 1;
                position++;
                blocks++;
            end
            plan[CASE_START + cycle - 3] = retire;
        end
        if (blocks > CASE_START + FIRST_CYCLE) fail("training blocks overlap the case");

        // Case lookups
        for (int c = FIRST_CYCLE; c <= LAST_CYCLE; c++) begin
            core_inputs_t entry;
            int           id;
            entry = plan.exists(CASE_START + c) ? plan[CASE_START + c] : '0;
            id    = STREAM_ID + 2 * (c - FIRST_CYCLE);
            set_block(entry, 0, id, STREAM_THREAD);
            set_block(entry, 1, id + 1, STREAM_THREAD);
            for (int s = 0; s < 4; s++) aim(entry, s, rows[s]);
            plan[CASE_START + c] = entry;
        end
        plan[CASE_START + LAST_CYCLE + 2] = squash(STREAM_THREAD, STREAM_ID);
        length = CASE_START + LAST_CYCLE + 3;

        errors_before = errors;
        lost_before   = lost_count;
        fill_before   = lost_to_fill_count;
        leader_log.delete();
        play(plan, length, start);
        idle(120);
        ring_read(NODE, 'h10, lost_count);
        ring_read(NODE, 'h11, lost_to_fill_count);

        // Answers of every lookup of the trial
        lows      = 0;
        fill_lows = 0;
        foreach (plan[p]) begin
            bit [7:0] word;
            if (plan[p].fe_valid == 4'd0) continue;
            word = answers.exists(start + p + 7) ? answers[start + p + 7] : 8'd0;
            checks++;
            if (word[7:4] != plan[p].fe_valid) begin
                fail($sformatf("trial %0d: entry %0d answered %b for lookups %b", number, p, word[7:4], plan[p].fe_valid));
            end
            lows += $countones(plan[p].fe_valid & ~word[3:0]);
            if (p >= CASE_START + FIRST_CYCLE && p <= CASE_START + LAST_CYCLE) begin
                high[p - CASE_START] = word[3:0];
                if (!word[0]) fill_lows += $countones(~word[3:0]);
            end
        end

        // R2 and R3 wait from cycle 1 and take the port in turn
        for (int c = 5; c <= 6; c++) begin
            checks++;
            if (high[c] != 4'b0100 && high[c] != 4'b1000) begin
                fail($sformatf("trial %0d (%s): cycle %0d won by %s, expected R2 or R3", number, label, c, row_names(high[c])));
            end
        end
        checks++;
        if (high[5] == high[6]) fail($sformatf("trial %0d (%s): cycles 5 and 6 both won by %s", number, label, row_names(high[5])));

        // A row other than slot 0's wins only by its own urgent fill
        for (int c = FIRST_CYCLE; c <= LAST_CYCLE; c++) begin
            for (int s = 1; s < 4; s++) begin
                if (!high[c][s]) continue;
                winners_at[s]++;
                checks++;
                if (c < allocated[s] + 1 + FILL_WAIT) begin
                    fail($sformatf("trial %0d (%s): R%0d won in cycle %0d, %s", number, label, s, c,
                                   (allocated[s] == NEVER) ? "never allocated" : $sformatf("allocated in cycle %0d", allocated[s])));
                end
            end
        end
        for (int s = 1; s < 4; s++) begin
            checks++;
            if (winners_at.exists(s) && winners_at[s] > 1) begin
                fail($sformatf("trial %0d (%s): R%0d won in %0d cycles", number, label, s, winners_at[s]));
            end
        end

        // Counters against the answers
        expect_equal($sformatf("trial %0d (%s): LOOKUPS_LOST increase", number, label),
                     longint'(16'(lost_count - lost_before)), longint'(lows));
        expect_equal($sformatf("trial %0d (%s): LOOKUPS_LOST_TO_FILL increase", number, label),
                     longint'(16'(lost_to_fill_count - fill_before)), longint'(fill_lows));

        // Log line
        won = "";
        for (int c = FIRST_CYCLE; c <= LAST_CYCLE; c++) begin
            if (high[c] != 4'b0001) won = {won, $sformatf(" %0d:%s", c, (high[c] == 4'd0) ? "none" : row_names(high[c]))};
        end
        edge_zero = start + CASE_START + 3;
        entries = $sformatf("R2 %s R3 %s", entry_name(edge_zero, 0), entry_name(edge_zero, 1));
        if (!trial.chain) begin
            entries = {entries, $sformatf(" R%0d %s R%0d %s", trial.swapped ? 1 : 0, entry_name(edge_zero + 4, 0),
                                          trial.swapped ? 0 : 1, entry_name(edge_zero + 4, 1))};
        end
        if (errors > errors_before) failed_trials++;
        $display("trial %2d  %s  %s  entries %s  won%s, lost %0d (%0d to fill)", number,
                 (errors > errors_before) ? "FAIL" : "pass", pad(label, 28), pad(entries, 22), won,
                 16'(lost_count - lost_before), 16'(lost_to_fill_count - fill_before));
    endtask

    // ---- Main -------------------------------------------------------------------

    initial begin
        trial_t trials [$];

        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0714;
        $display("period %0.4f ns", period_ns);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(200000.0);
                $display("BENCH FAIL watchdog at %0t", $realtime);
                $fatal(1, "watchdog");
            end
        join_none

        start_up();

        // Every winning lookup answers high and every lost one low
        ring_write(NODE, 'h00, 16'h00FF);
        ring_settle();
        ring_read(NODE, 'h10, lost_count);
        ring_read(NODE, 'h11, lost_to_fill_count);

        for (int blockers = 0; blockers <= 6; blockers++) begin
            trials.push_back('{blockers, 1'b0, 1'b0});
            trials.push_back('{blockers, 1'b1, 1'b0});
        end
        trials.push_back('{0, 1'b0, 1'b1});
        foreach (trials[i]) run_trial(i, trials[i]);

        $display("trials %0d, %0d failed, checks %0d, cycles %0d", trials.size(), failed_trials, checks, clk_edges);
        if (checks == 0) fail("nothing checked");
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1, "bench failed");
        end
    end

endmodule
