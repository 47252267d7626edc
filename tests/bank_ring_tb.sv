// ---------------------------------------------------------------------------
// bank_ring_tb.sv
// Directed tests at the top's ports: bank registers, status age, writeback
// and counting, and the tracker's retire queue
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bank_ring_tb;

    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS  = 3.3;
    localparam int  BANKS          = 4;
    localparam int  ENTRIES        = 16;

    // WCB idle time of the writeback runs, and the row that probes read
    localparam int  WB_IDLE        = 40;
    localparam int  PROBE_ROW      = 127;

    typedef struct packed {
        logic [3:0]  fe_valid;
        logic [63:0] fe_pc;
        logic [11:0] fe_tage;
        logic [31:0] fe_margin;
        logic [13:0] fe_block_id;
        logic [3:0]  fe_thread;
        logic [1:0]  be_ret_valid;
        logic [13:0] be_ret_block;
        logic        be_flush_valid;
        logic [1:0]  be_flush_thread;
        logic [6:0]  be_flush_block;
        logic [1:0]  be_flush_kind;
    } core_inputs_t;

    // ---- Ports and design ---------------------------------------------------

    real          period_ns;
    string        test_name;

    logic         clk        = 1'b0;
    logic         ring_clk   = 1'b0;
    logic         rst_n      = 1'b0;
    logic         ring_rst_n = 1'b0;
    core_inputs_t drive      = '0;
    logic [15:0]  ring_in    = 16'h0000;
    wire  [3:0]   fe_conf_valid;
    wire  [3:0]   fe_conf_high;
    wire  [7:0]   fe_prio_order;
    wire  [3:0]   fe_throttle;
    wire          fe_ready;
    wire  [15:0]  ring_out;
    wire  [21:0]  scan_out;

    dunnart_bce dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .fe_valid        (drive.fe_valid),
        .fe_pc           (drive.fe_pc),
        .fe_tage         (drive.fe_tage),
        .fe_margin       (drive.fe_margin),
        .fe_pred_taken   (4'd0),
        .fe_block_id     (drive.fe_block_id),
        .fe_thread       (drive.fe_thread),
        .fe_conf_valid   (fe_conf_valid),
        .fe_conf_high    (fe_conf_high),
        .fe_prio_order   (fe_prio_order),
        .fe_throttle     (fe_throttle),
        .fe_ready        (fe_ready),
        .rn_icount       (32'd0),
        .be_res_valid    (4'd0),
        .be_res_block    (28'd0),
        .be_res_slot     (4'd0),
        .be_res_mispred  (4'd0),
        .be_ret_valid    (drive.be_ret_valid),
        .be_ret_block    (drive.be_ret_block),
        .be_flush_valid  (drive.be_flush_valid),
        .be_flush_thread (drive.be_flush_thread),
        .be_flush_block  (drive.be_flush_block),
        .be_flush_slot   (1'b0),
        .be_flush_taken  (1'b0),
        .be_flush_kind   (drive.be_flush_kind),
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (22'd0),
        .scan_out        (scan_out)
    );

    // ---- Reporting ----------------------------------------------------------

    int errors = 0;
    int checks = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 25) $display("BENCH ERROR %0t: %s", $realtime, text);
    endfunction

    function automatic void expect_equal(string what, longint seen, longint expected);
        checks++;
        if (seen != expected) fail($sformatf("%s: seen %0h, expected %0h", what, seen, expected));
    endfunction

    // ---- Clocks and edge counts ---------------------------------------------

    int clk_edges  = 0;
    int ring_edges = 0;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk)      clk_edges++;
    always @(posedge ring_clk) ring_edges++;

    // Answers as seen in the cycle after each edge
    bit [7:0] answers [int];

    always @(negedge clk) begin
        answers[clk_edges] = {fe_conf_valid, fe_conf_high};
    end

    // ---- Ring engine ----------------------------------------------------------

    // Each word is driven at a falling ring_clk edge and sampled by node 0 at
    // the next rising edge. Node n replaces a read's data word n edges later,
    // and the word leaves ring_out after five.
    bit [15:0] ring_words [$];
    int        ring_tags [$];
    int        ring_nodes [$];
    int        capture_edge [$];
    int        capture_tag [$];
    bit [15:0] read_value [int];
    real       replace_ns [int];
    int        next_tag = 0;

    always @(negedge ring_clk) begin
        while (capture_edge.size() > 0 && capture_edge[0] <= ring_edges) begin
            read_value[capture_tag[0]] = ring_out;
            void'(capture_edge.pop_front());
            void'(capture_tag.pop_front());
        end
        if (ring_words.size() > 0) begin
            int tag;
            int node;
            ring_in <= ring_words.pop_front();
            tag     = ring_tags.pop_front();
            node    = ring_nodes.pop_front();
            if (tag >= 0) begin
                capture_edge.push_back(ring_edges + 6);
                capture_tag.push_back(tag);
                replace_ns[tag] = $realtime + RING_PERIOD_NS / 2.0 + real'(node) * RING_PERIOD_NS;
            end
        end else begin
            ring_in <= 16'h0000;
        end
    end

    function automatic int bank_node(int bank);
        return (bank < 2) ? bank + 1 : bank + 2;
    endfunction

    function automatic void ring_push(bit [15:0] word, int tag, int node);
        ring_words.push_back(word);
        ring_tags.push_back(tag);
        ring_nodes.push_back(node);
    endfunction

    function automatic void ring_write(int node, int address, bit [15:0] data);
        ring_push({2'b11, 3'(node), 3'b000, 8'(address)}, -1, node);
        ring_push(data, -1, node);
    endfunction

    function automatic int ring_read_start(int node, int address);
        int tag;
        tag = next_tag++;
        ring_push({2'b10, 3'(node), 3'b000, 8'(address)}, -1, node);
        ring_push(16'h0000, tag, node);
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

    task automatic ring_read(int node, int address, output bit [15:0] value);
        ring_read_wait(ring_read_start(node, address), value);
    endtask

    // A write has reached the core 150 ns after it leaves the ring
    task automatic ring_settle();
        while (ring_words.size() > 0 || capture_edge.size() > 0) @(negedge ring_clk);
        repeat (22) @(negedge ring_clk);
    endtask

    // ---- Core cycles ----------------------------------------------------------

    // One entry a cycle from the next falling clk edge. The entry in use at
    // a rising edge is sampled there, so plan cycle k is sampled at edge
    // start + k + 1, where start is returned.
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

    function automatic bit [14:0] make_index(int bank, int array, int row, int counter);
        return {4'(counter), 7'(row), 2'(array), 2'(bank)};
    endfunction

    // A slot aimed at an index. Every prediction is not taken and no branch
    // flush repairs a history, so the histories stay zero and the branch
    // address is the index itself.
    function automatic void aim(ref core_inputs_t c, input int slot, bit [14:0] index, bit high);
        c.fe_valid[slot]        = 1'b1;
        c.fe_pc[16*slot +: 16]  = {1'b0, index};
        c.fe_tage[3*slot +: 3]  = high ? 3'd7 : 3'd0;
        c.fe_margin[8*slot +: 8] = high ? 8'd255 : 8'd0;
    endfunction

    function automatic void set_block(ref core_inputs_t c, input int position, int id, int thread);
        c.fe_block_id[7*position +: 7] = 7'(id);
        c.fe_thread[2*position +: 2]   = 2'(thread);
    endfunction

    function automatic void add_retire(ref core_inputs_t c, input int position, int id);
        c.be_ret_valid[position]         = 1'b1;
        c.be_ret_block[7*position +: 7]  = 7'(id);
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

    // ---- registers: every bank register keeps its own write -----------------

    localparam int RW_REGISTERS = 5;

    function automatic bit [15:0] register_mask(int address);
        case (address)
            1:       return 16'h000F;
            2:       return 16'h0007;
            default: return 16'h00FF;
        endcase
    endfunction

    // Writes to read-only and unknown addresses go between the register
    // writes, so that a write decoded at the wrong address shows in the
    // read-back of the register it overwrote.
    task automatic test_registers();
        int        unused_addresses [6];
        bit [15:0] expected [BANKS][RW_REGISTERS];
        int        tags [BANKS][RW_REGISTERS];
        bit [15:0] value;
        unused_addresses = '{8'h05, 8'h07, 8'h10, 8'h13, 8'h20, 8'hFF};

        for (int round = 0; round < 4; round++) begin
            for (int b = 0; b < BANKS; b++) begin
                for (int k = 0; k < RW_REGISTERS; k++) begin
                    int        address;
                    bit [15:0] data;
                    address = (round % 2 == 0) ? k : RW_REGISTERS - 1 - k;
                    data    = 16'h5A00 | 16'(37 * (round * 20 + b * RW_REGISTERS + address) + 11);
                    ring_write(bank_node(b), address, data);
                    expected[b][address] = data & register_mask(address);
                    ring_write(bank_node(b), unused_addresses[(round + k) % 6], ~data);
                end
            end
            for (int b = 0; b < BANKS; b++) begin
                for (int a = 0; a < RW_REGISTERS; a++) tags[b][a] = ring_read_start(bank_node(b), a);
            end
            for (int b = 0; b < BANKS; b++) begin
                for (int a = 0; a < RW_REGISTERS; a++) begin
                    ring_read_wait(tags[b][a], value);
                    expect_equal($sformatf("round %0d bank %0d register %0h", round, b, a), value, expected[b][a]);
                end
            end
        end
    endtask

    // ---- status_age: the snapshot of every bank is old enough ----------------

    // A status word reaches the ring through the acknowledge synchronizer
    // after the core loads it, so a read that the node answers within three
    // ring cycles of the event still shows the count before it, and one ten
    // ring cycles after shows the count after it. The event is a lookup that
    // loses array 0 of the bank to slot 0. Its time steps by 7 clk cycles
    // through one handshake period of 6 ring cycles, and odd trials move the
    // reads by one ring cycle.
    localparam int AGE_TRIALS = 16;
    localparam int AGE_READS  = 11;

    task automatic status_age(int bank);
        int           node;
        int           ids [$];
        int           start;
        int           late_trials;
        bit [15:0]    old_count;
        bit [15:0]    new_count;
        core_inputs_t plan [int];

        node = bank_node(bank);
        late_trials = 0;
        ring_read(node, 8'h10, new_count);
        for (int trial = 0; trial < AGE_TRIALS; trial++) begin
            int        tags [$];
            int        id;
            real       event_ns;
            bit        late;
            core_inputs_t c;

            old_count = new_count;
            while (ring_edges % 6 != 0) @(negedge ring_clk);
            if (trial % 2 == 1) ring_push(16'h0000, -1, 0);
            for (int r = 0; r < AGE_READS; r++) tags.push_back(ring_read_start(node, 8'h10));

            idle(20 + 7 * (trial / 2));
            id = ids.size();
            ids.push_back(id);
            c = '0;
            set_block(c, 0, id, 2);
            aim(c, 0, make_index(bank, 0, 2 * trial, 0), 1'b0);
            aim(c, 1, make_index(bank, 0, 2 * trial + 1, 0), 1'b0);
            plan.delete();
            plan[0] = c;
            play(plan, 1, start);
            event_ns = $realtime - period_ns / 2.0;

            late = 0;
            new_count = old_count;
            foreach (tags[i]) begin
                bit [15:0] value;
                real       node_ns;
                ring_read_wait(tags[i], value);
                node_ns = replace_ns[tags[i]];
                replace_ns.delete(tags[i]);
                checks++;
                if (node_ns <= event_ns + 3.0 * RING_PERIOD_NS && value != old_count) begin
                    fail($sformatf("bank %0d trial %0d: read answered %0.1f ns after the event shows %0h (count before %0h)",
                                   bank, trial, node_ns - event_ns, value, old_count));
                end
                if (node_ns >= event_ns + 10.0 * RING_PERIOD_NS && value == old_count) begin
                    fail($sformatf("bank %0d trial %0d: read answered %0.1f ns after the event still shows %0h",
                                   bank, trial, node_ns - event_ns, value));
                end
                if (node_ns > event_ns + 3.0 * RING_PERIOD_NS && node_ns < event_ns + 4.0 * RING_PERIOD_NS &&
                    value != old_count) late = 1;
                new_count = value;
            end
            if (late) late_trials++;
            expect_equal($sformatf("bank %0d trial %0d: LOOKUPS_LOST after the event", bank, trial), new_count,
                         16'(old_count + 1));
        end

        // The trial blocks are squashed, so that none is ever retired
        idle(20);
        plan.delete();
        plan[0] = squash(2, ids[0]);
        play(plan, 1, start);
        idle(20);
        $display("status age: bank %0d, %0d trials, %0d with the new count in the fourth ring cycle", bank,
                 AGE_TRIALS, late_trials);
    endtask

    // ---- writeback_pairs: an entry that waits for its array's write ---------

    // A pair of entries P and E in array 0 of a bank, P older, is updated in
    // one cycle, so both reach WB_IDLE idle cycles at the same edge. The
    // array writes back one entry a cycle, P first, so E is written back in
    // a later cycle, still idle. Thirty cycles after that an update of E's
    // row must find no entry and fill again. Probes hold array 0's read
    // port, so the fill turns urgent and exactly one probe loses. An E still
    // held takes the update without a fill and loses none.
    //
    // Other entries go to arrays 1 to 3 to place E: blockers below it, or
    // keepers above it, which updates every 20 cycles keep in use while the
    // lowest entries allocated beside them leave. At most eight entries are
    // in use. Above four in use the buffer forces writebacks, so for E at 4
    // to 12 a forced writeback, not the idle count, may free E, and the run
    // then shows the refill either way.
    typedef struct packed {
        int        cycle;
        bit [1:0]  branches;
        bit [14:0] first;
        bit [14:0] second;
    } retire_plan_t;

    retire_plan_t schedule [$];
    int           row_next [4];

    function automatic bit [14:0] new_row(int bank, int array);
        bit [14:0] index;
        index = make_index(bank, array, row_next[array], 0);
        row_next[array] = (row_next[array] + 1) % PROBE_ROW;
        return index;
    endfunction

    function automatic void plan_block(int cycle, bit [1:0] branches, bit [14:0] first, bit [14:0] second);
        retire_plan_t p;
        p.cycle    = cycle;
        p.branches = branches;
        p.first    = first;
        p.second   = second;
        schedule.push_back(p);
    endfunction

    // Keepers in pairs, up to two blocks a cycle from the given cycle on
    function automatic int plan_keep_alive(int cycle, bit [14:0] keepers [$]);
        int blocks;
        blocks = 0;
        for (int k = 0; k < keepers.size(); k += 2) begin
            plan_block(cycle + blocks / 2, (k + 1 < keepers.size()) ? 2'b11 : 2'b01, keepers[k],
                       (k + 1 < keepers.size()) ? keepers[k + 1] : 15'd0);
            blocks++;
        end
        return (blocks + 1) / 2;
    endfunction

    // Returns the cycle of the update that restarts P and E together, and E's index
    function automatic int plan_pair(int bank, int entry, output bit [14:0] target);
        bit [14:0] first;
        bit [14:0] keepers [$];
        int        final_cycle;

        schedule.delete();
        if (entry == 0) begin
            // S leaves entry 0 free below P, kept by one update
            plan_block(0, 2'b01, new_row(bank, 1), 15'd0);
            first = new_row(bank, 0);
            plan_block(1, 2'b01, first, 15'd0);
            plan_block(20, 2'b01, first, 15'd0);
            target = new_row(bank, 0);
            plan_block(WB_IDLE + 8, 2'b01, target, 15'd0);
            final_cycle = WB_IDLE + 8;
        end else if (entry <= 8) begin
            // blockers take the entries below E one cycle at a time
            int cycle;
            cycle = 0;
            if (entry == 8) begin
                plan_block(cycle, 2'b01, new_row(bank, 0), 15'd0);
                cycle++;
            end
            first = new_row(bank, 0);
            plan_block(cycle, 2'b01, first, 15'd0);
            cycle++;
            while (cycle < entry) begin
                plan_block(cycle, 2'b01, new_row(bank, 1 + cycle % 3), 15'd0);
                cycle++;
            end
            target = new_row(bank, 0);
            plan_block(cycle, 2'b01, target, 15'd0);
            final_cycle = cycle;
        end else begin
            // rounds of a leaving entry and a keeper, lowest and highest free
            int needed;
            int cycle;
            int alive;
            needed = ENTRIES - 1 - entry;
            cycle  = 0;
            alive  = 20;
            while (keepers.size() < needed) begin
                int pairs;
                pairs = needed - keepers.size();
                if (pairs > (8 - keepers.size()) / 2) pairs = (8 - keepers.size()) / 2;
                for (int p = 0; p < pairs; p++) begin
                    bit [14:0] keeper;
                    keeper = new_row(bank, 2 + keepers.size() % 2);
                    plan_block(cycle + p, 2'b11, new_row(bank, 1), keeper);
                    keepers.push_back(keeper);
                end
                cycle += pairs;
                if (keepers.size() == needed && keepers.size() + pairs + 2 <= 8) break;
                alive = cycle + 16;
                cycle += WB_IDLE + 8;
                while (alive < cycle) begin
                    void'(plan_keep_alive(alive, keepers));
                    alive += 20;
                end
            end
            first  = new_row(bank, 0);
            target = new_row(bank, 0);
            plan_block(cycle, 2'b11, first, target);
            final_cycle = cycle;
        end

        plan_block(final_cycle + 6, 2'b11, first, target);
        return final_cycle + 6;
    endfunction

    // One lookup cycle a retirement cycle, two blocks where the retirement
    // has two, then the retirements in the same order from the returned lead
    function automatic void plan_schedule(ref core_inputs_t plan [int], output int lead);
        int ids [$];
        int even;
        int odd;
        int i;
        int n;

        even = 0;
        odd  = 1;
        lead = 0;
        for (int i = 0; i < schedule.size(); i++) begin
            core_inputs_t c;
            bit           pair;
            pair = (i + 1 < schedule.size()) && (schedule[i + 1].cycle == schedule[i].cycle);
            c = '0;
            for (int position = 0; position < (pair ? 2 : 1); position++) begin
                retire_plan_t p;
                int           id;
                p  = schedule[i + position];
                id = (position == 0) ? even : odd;
                if (position == 0) even += 2;
                else odd += 2;
                ids.push_back(id);
                set_block(c, position, id, 0);
                if (p.branches[0]) aim(c, 2 * position, p.first, 1'b0);
                if (p.branches[1]) aim(c, 2 * position + 1, p.second, 1'b0);
            end
            plan[lead] = c;
            lead++;
            if (pair) i++;
        end
        lead += 14;

        i = 0;
        n = 0;
        while (i < schedule.size()) begin
            core_inputs_t c;
            bit           pair;
            pair = (i + 1 < schedule.size()) && (schedule[i + 1].cycle == schedule[i].cycle);
            c = plan.exists(lead + schedule[i].cycle) ? plan[lead + schedule[i].cycle] : '0;
            add_retire(c, 0, ids[n]);
            if (pair) add_retire(c, 1, ids[n + 1]);
            plan[lead + schedule[i].cycle] = c;
            n += pair ? 2 : 1;
            i += pair ? 2 : 1;
        end
    endfunction

    // Probes of array 0 on thread 1, one block a cycle with ids from first_id.
    // A probe in plan cycle k meets in the bank the update retired in plan
    // cycle k - 3.
    function automatic void plan_probes(ref core_inputs_t plan [int], input int bank, int first, int count,
                                        int first_id);
        for (int k = 0; k < count; k++) begin
            core_inputs_t c;
            c = plan.exists(first + k) ? plan[first + k] : '0;
            set_block(c, 0, first_id + k, 1);
            aim(c, 0, make_index(bank, 0, PROBE_ROW, 4), 1'b1);
            plan[first + k] = c;
        end
    endfunction

    // Probes answered low, from the first probe's edge
    function automatic int probe_losses(int first_edge, int count, string what);
        int losses;
        losses = 0;
        for (int k = 0; k < count; k++) begin
            bit [7:0] word;
            int       sample;
            sample = first_edge + k + 1;
            word = answers.exists(sample + 6) ? answers[sample + 6] : 8'd0;
            checks++;
            if (!word[4]) fail($sformatf("%s, probe %0d not answered", what, k));
            else if (!word[0]) losses++;
        end
        return losses;
    endfunction

    task automatic writeback_run(int bank, int entry, output int losses);
        bit [14:0]    target;
        int           restart;
        int           check;
        int           lead;
        int           length;
        int           start;
        int           probe_first;
        core_inputs_t plan [int];

        for (int a = 0; a < 4; a++) row_next[a] = (entry * 7 + bank * 3) % 64;
        restart = plan_pair(bank, entry, target);
        check   = restart + WB_IDLE + 30;
        plan_block(check, 2'b01, target, 15'd0);

        plan.delete();
        plan_schedule(plan, lead);

        // probes on thread 1 from two cycles before the check's retirement
        probe_first = lead + check - 2;
        plan_probes(plan, bank, probe_first, 21, 64);
        plan[probe_first + 21 + 2] = squash(1, 64);
        length = probe_first + 21 + 3;

        play(plan, length, start);
        idle(12);

        losses = probe_losses(start + probe_first, 21, $sformatf("writeback pairs: bank %0d entry %0d", bank, entry));

        // every entry of the run has been written back by then
        idle(2 * WB_IDLE + 60);
    endtask

    task automatic test_writeback_pairs();
        int    order [ENTRIES];
        int    losses;
        string line;

        // With WB_IDLE at 40 in every bank and the default vote, a probe with
        // the highest TAGE strength and margin answers high unless it loses
        for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 8'h04, 16'(WB_IDLE));
        ring_settle();

        // Blockers lie below E and keepers above it, so each is an entry
        // whose own run came first
        foreach (order[i]) order[i] = (i <= 8) ? i : ENTRIES + 8 - i;
        for (int b = 0; b < BANKS; b++) begin
            line = "";
            foreach (order[i]) begin
                writeback_run(b, order[i], losses);
                line = {line, $sformatf(" %0d:%0d", order[i], losses)};
                expect_equal($sformatf("writeback pairs: bank %0d entry %0d, probes lost to the refill", b, order[i]),
                             losses, 1);
            end
            $display("writeback pairs: bank %0d, probes lost per entry:%s", b, line);
        end
    endtask

    // ---- lookup_ports: every lookup port against rows held in the WCB -------

    // With WB_IDLE at 0 and four entries in use, nothing is written back, so
    // each held row keeps a counter of 1 over an array word of 0. The vote
    // then answers the counter bit alone at a threshold of 1. A lookup of the
    // held counter answers high, and one whose row, array or counter differs
    // from it in a single bit answers low. The held rows of a round come in
    // complementary pairs, one row in each array, so every compared bit is
    // seen at 0 and at 1. Each cycle has one lookup in every bank, and the
    // slots rotate over the banks.
    localparam int LOOKUP_ROUNDS = 4;
    localparam int LOOKUP_KINDS  = 14;
    localparam int LOOKUP_BATCH  = 32;

    typedef struct {
        int        cycle;
        int        slot;
        int        bank;
        bit [14:0] index;
        bit [8:0]  held;
        bit        high;
    } lookup_check_t;

    task automatic lookup_round(int round, inout int wrong);
        bit [8:0]      tags [4][4];
        int            counters [4];
        bit [8:0]      held [4];
        int            counter;
        int            cycle;
        int            start;
        lookup_check_t expected [$];
        core_inputs_t  plan [int];

        tags     = '{'{9'h055, 9'h1AA, 9'h133, 9'h0CC}, '{9'h0F0, 9'h10F, 9'h069, 9'h196},
                     '{9'h03A, 9'h1C5, 9'h1E4, 9'h01B}, '{9'h14D, 9'h0B2, 9'h0A7, 9'h158}};
        counters = '{5, 10, 3, 12};
        counter  = counters[round];

        // The leaders of a bank take entries 0, 15, 1 and 14 in port order,
        // which the rotation moves between the rows
        foreach (held[h]) held[h] = tags[round][(h + round) % 4];

        // training: the four rows of bank b in cycle b, retired 18 cycles later
        plan.delete();
        for (int b = 0; b < BANKS; b++) begin
            core_inputs_t c;
            c = '0;
            for (int position = 0; position < 2; position++) begin
                set_block(c, position, 2 * b + position, 0);
                for (int branch = 0; branch < 2; branch++) begin
                    bit [8:0] tag;
                    tag = held[2 * position + branch];
                    aim(c, 2 * position + branch, make_index(b, tag[1:0], tag[8:2], counter), 1'b0);
                end
            end
            plan[b] = c;
            c = '0;
            add_retire(c, 0, 2 * b);
            add_retire(c, 1, 2 * b + 1);
            plan[18 + b] = c;
        end

        // checks in batches on thread 1, each squashed once recorded
        cycle = 44;
        for (int q = 0; q < 4 * 4 * LOOKUP_KINDS; q++) begin
            core_inputs_t c;
            int           rotation;
            int           h;
            int           kind;
            int           batch_cycle;
            rotation    = q / (4 * LOOKUP_KINDS);
            h           = (q / LOOKUP_KINDS) % 4;
            kind        = q % LOOKUP_KINDS;
            batch_cycle = q % LOOKUP_BATCH;
            c = '0;
            set_block(c, 0, 32 + 2 * batch_cycle, 1);
            set_block(c, 1, 33 + 2 * batch_cycle, 1);
            for (int slot = 0; slot < 4; slot++) begin
                lookup_check_t e;
                bit [8:0]      tag;
                bit [3:0]      nibble;
                tag    = held[h];
                nibble = 4'(counter);
                if (kind >= 1 && kind <= 9) tag[kind - 1] = ~tag[kind - 1];
                if (kind >= 10) nibble[kind - 10] = ~nibble[kind - 10];
                e.cycle = cycle;
                e.slot  = slot;
                e.bank  = (slot + rotation) % BANKS;
                e.index = make_index(e.bank, tag[1:0], tag[8:2], nibble);
                e.held  = held[h];
                e.high  = (kind == 0);
                aim(c, slot, e.index, 1'b0);
                expected.push_back(e);
            end
            plan[cycle] = c;
            cycle++;
            if (batch_cycle == LOOKUP_BATCH - 1 || q == 4 * 4 * LOOKUP_KINDS - 1) begin
                cycle += 14;
                plan[cycle] = squash(1, 32);
                cycle += 4;
            end
        end

        play(plan, cycle, start);
        idle(12);

        foreach (expected[i]) begin
            bit [7:0] word;
            int       sample;
            int       slot;
            string    seen;
            string    wanted;
            sample = start + expected[i].cycle + 1;
            slot   = expected[i].slot;
            word   = answers.exists(sample + 6) ? answers[sample + 6] : 8'd0;
            seen   = !word[4 + slot] ? "no answer" : (word[slot] ? "high" : "low");
            wanted = expected[i].high ? "high" : "low";
            checks++;
            if (!word[4 + slot] || word[slot] != expected[i].high) begin
                wrong++;
                fail($sformatf("lookup ports: bank %0d port %0d, array %0d row %0h counter %0d against held array %0d row %0h: %s, expected %s",
                               expected[i].bank, slot, expected[i].index[3:2], expected[i].index[10:4],
                               expected[i].index[14:11], expected[i].held[1:0], expected[i].held[8:2], seen, wanted));
            end
        end
    endtask

    task automatic test_lookup_ports();
        int wrong;
        wrong = 0;
        for (int b = 0; b < BANKS; b++) begin
            ring_write(bank_node(b), 8'h00, 16'h00AA);
            ring_write(bank_node(b), 8'h01, 16'h0001);
        end

        // WB_IDLE at 1 between rounds writes every held row back
        for (int round = 0; round < LOOKUP_ROUNDS; round++) begin
            for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 8'h04, 16'h0000);
            ring_settle();
            lookup_round(round, wrong);
            for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 8'h04, 16'h0001);
            ring_settle();
            idle(20);
        end
        $display("lookup ports: %0d rounds of %0d lookups, %0d answered wrongly", LOOKUP_ROUNDS,
                 BANKS * 4 * 4 * LOOKUP_KINDS, wrong);
    endtask

    // ---- idle_restart: an entry's idle time starts when its fill ends --------

    // E is allocated in array 0 while probes hold that array's read port, so
    // its fill turns urgent after 4 cycles of waiting and ends 6 cycles after
    // the allocation, 5 after the write of its update. An update of E's row
    // WB_IDLE + 5 cycles after the allocation must then still find E, and no
    // probe around it loses. An idle time counted from the write alone frees
    // E two cycles before that update, whose refill takes one probe.
    //
    // E takes the lowest free entry, or from entry 10 on the highest. Below
    // entry 4 at most four entries are in use. From entry 4 on, the oldest
    // entry of each array is a shield, updated every other cycle, so that
    // the forced writeback keeps choosing the shields and leaves the younger
    // blockers and E in place. The shields of arrays 1 to 3 stop before E's
    // allocation, which drains those arrays, and the shield of array 0
    // carries on for 13 cycles after it, until fewer than five are in use.
    function automatic void plan_shields(int cycle, bit [14:0] shields [4]);
        plan_block(cycle, 2'b11, shields[0], shields[1]);
        plan_block(cycle, 2'b11, shields[2], shields[3]);
    endfunction

    // Returns the cycle of E's allocation
    function automatic int plan_restart(int bank, int entry, output bit [14:0] target);
        bit [14:0] shields [4];
        int        cycle;
        int        allocation;
        int        blocker;

        schedule.delete();
        target  = new_row(bank, 0);
        blocker = 0;
        if (entry < 4) begin
            for (cycle = 0; cycle < entry; cycle++) plan_block(cycle, 2'b01, new_row(bank, 1 + cycle % 3), 15'd0);
            plan_block(entry, 2'b01, target, 15'd0);
            return entry;
        end

        foreach (shields[a]) begin
            shields[a] = new_row(bank, a);
            plan_block(a, 2'b01, shields[a], 15'd0);
        end
        cycle = 6;
        if (entry < 10) begin
            for (int e = 4; e < entry; e++) begin
                plan_shields(cycle, shields);
                plan_block(cycle + 1, 2'b01, new_row(bank, 1 + blocker % 3), 15'd0);
                blocker++;
                cycle += 2;
            end
            plan_shields(cycle, shields);
            plan_block(cycle + 1, 2'b01, target, 15'd0);
        end else begin
            for (int e = ENTRIES - 1; e > entry; e--) begin
                plan_shields(cycle, shields);
                plan_block(cycle + 1, 2'b11, new_row(bank, 1 + blocker % 3), new_row(bank, 1 + (blocker + 1) % 3));
                blocker += 2;
                cycle += 2;
            end
            plan_shields(cycle, shields);
            plan_block(cycle + 1, 2'b11, new_row(bank, 1 + blocker % 3), target);
        end
        allocation = cycle + 1;

        for (cycle = allocation + 1; cycle <= allocation + 13; cycle += 2) plan_block(cycle, 2'b01, shields[0], 15'd0);
        return allocation;
    endfunction

    task automatic restart_run(int bank, int entry, output int fill_losses, output int update_losses);
        bit [14:0]    target;
        int           allocation;
        int           update;
        int           lead;
        int           fill_first;
        int           update_first;
        int           start;
        core_inputs_t plan [int];

        for (int a = 0; a < 4; a++) row_next[a] = (entry * 5 + bank * 11) % 64;
        allocation = plan_restart(bank, entry, target);
        update     = allocation + WB_IDLE + 5;
        plan_block(update, 2'b01, target, 15'd0);

        plan.delete();
        plan_schedule(plan, lead);

        // probes from two cycles before E's allocation and before the update
        fill_first   = lead + allocation + 1;
        update_first = lead + update + 1;
        plan_probes(plan, bank, fill_first, 11, 64);
        plan_probes(plan, bank, update_first, 21, 80);
        plan[update_first + 21 + 2] = squash(1, 64);

        play(plan, update_first + 21 + 3, start);
        idle(12);

        fill_losses   = probe_losses(start + fill_first, 11, $sformatf("idle restart: bank %0d entry %0d", bank, entry));
        update_losses = probe_losses(start + update_first, 21, $sformatf("idle restart: bank %0d entry %0d", bank, entry));

        // every entry of the run has been written back by then
        idle(2 * WB_IDLE + 60);
    endtask

    task automatic test_idle_restart();
        int    fill_losses;
        int    update_losses;
        string line;

        for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 8'h04, 16'(WB_IDLE));
        ring_settle();

        for (int b = 0; b < BANKS; b++) begin
            line = "";
            for (int entry = 0; entry < ENTRIES; entry++) begin
                restart_run(b, entry, fill_losses, update_losses);
                line = {line, $sformatf(" %0d:%0d/%0d", entry, fill_losses, update_losses)};
                expect_equal($sformatf("idle restart: bank %0d entry %0d, probes lost to the urgent fill", b, entry),
                             fill_losses, 1);
                expect_equal($sformatf("idle restart: bank %0d entry %0d, probes lost at the update WB_IDLE + 5 cycles after the allocation",
                                       b, entry), update_losses, 0);
            end
            $display("idle restart: bank %0d, probes lost per entry at its fill and at the update:%s", b, line);
        end
    endtask

    // ---- Held rows read back through the counter threshold ------------------

    // With the vote on the counter bit alone, a lookup answers high exactly
    // when the counter has reached CTR_THRESHOLD. Each threshold of the list
    // is written to every bank, and then all 16 counters of every listed row
    // are looked up, four of one row a cycle, so that the slots share the
    // read. The lookups go in batches on thread 1, squashed once recorded.
    typedef struct packed {
        int             bank;
        int             entry;         // -1 where the entry is not placed
        bit [6:0]       row;
        bit [15:0][7:0] increments;
    } trained_row_t;

    typedef struct {
        int cycle;
        int slot;
        int listed;
        int counter;
    } count_check_t;

    trained_row_t trained [$];

    task automatic check_counts(string what, int thresholds [$], inout int wrong);
        foreach (thresholds[t]) begin
            int            threshold;
            int            cycle;
            int            batch_cycle;
            int            start;
            count_check_t  expected [$];
            core_inputs_t  plan [int];

            threshold = thresholds[t];
            for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), 8'h01, 16'(threshold));
            ring_settle();

            cycle       = 0;
            batch_cycle = 0;
            foreach (trained[i]) begin
                for (int quarter = 0; quarter < 4; quarter++) begin
                    core_inputs_t c;
                    c = '0;
                    set_block(c, 0, 32 + 2 * batch_cycle, 1);
                    set_block(c, 1, 33 + 2 * batch_cycle, 1);
                    for (int slot = 0; slot < 4; slot++) begin
                        count_check_t e;
                        e.cycle   = cycle;
                        e.slot    = slot;
                        e.listed  = i;
                        e.counter = 4 * quarter + slot;
                        aim(c, slot, make_index(trained[i].bank, 0, trained[i].row, e.counter), 1'b0);
                        expected.push_back(e);
                    end
                    plan[cycle] = c;
                    cycle++;
                    batch_cycle++;
                    if (batch_cycle == LOOKUP_BATCH) begin
                        cycle += 14;
                        plan[cycle] = squash(1, 32);
                        cycle += 4;
                        batch_cycle = 0;
                    end
                end
            end
            if (batch_cycle != 0) begin
                cycle += 14;
                plan[cycle] = squash(1, 32);
                cycle += 4;
            end

            play(plan, cycle, start);
            idle(12);

            foreach (expected[k]) begin
                trained_row_t held;
                bit [7:0]     word;
                int           count;
                bit           high;
                string        seen;
                string        wanted;
                held   = trained[expected[k].listed];
                count  = held.increments[expected[k].counter];
                high   = ((count > 15) ? 15 : count) >= threshold;
                word   = answers.exists(start + expected[k].cycle + 7) ? answers[start + expected[k].cycle + 7] : 8'd0;
                seen   = !word[4 + expected[k].slot] ? "no answer" : (word[expected[k].slot] ? "high" : "low");
                wanted = high ? "high" : "low";
                checks++;
                if (!word[4 + expected[k].slot] || word[expected[k].slot] != high) begin
                    wrong++;
                    fail($sformatf("%s bank %0d%s row %0h counter %0d, increments %0d: %s at CTR_THRESHOLD %0d, expected %s",
                                   what, held.bank, (held.entry < 0) ? "" : $sformatf(" entry %0d", held.entry),
                                   held.row, expected[k].counter, count, seen, threshold, wanted));
                end
            end
        end
    endtask

    // ---- Groups of four rows in array 0 -------------------------------------

    // Four new rows of one cycle take the lowest, highest, second lowest and
    // second highest free entries in port order, so group g, allocated after
    // g cycles of four holders, lands at entries 2g, 15 - 2g, 2g + 1 and
    // 14 - 2g. Holders go to arrays 1 to 3, every other cycle. Above four
    // entries in use the forced writeback takes only the oldest VALID entry
    // of each array, so the first holders of arrays 1 to 3 are updated in the
    // cycles between, which keeps them and everything younger in place. The
    // group's rows are then updated in consecutive cycles, one update each a
    // cycle, from the list of each.
    localparam int GROUP_IDLE = 16;

    bit [3:0] group_updates [4][$];

    function automatic int group_entry(int group, int position);
        case (position)
            0:       return 2 * group;
            1:       return ENTRIES - 1 - 2 * group;
            2:       return 2 * group + 1;
            default: return ENTRIES - 2 - 2 * group;
        endcase
    endfunction

    function automatic bit [6:0] group_row(int group, int position);
        return 7'(16 * group + (1 << position));
    endfunction

    function automatic bit [14:0] holder(int bank, int group, int cycle, int position);
        int array;
        array = (position == 3) ? 1 : position + 1;
        return make_index(bank, array, 16 * group + 4 * cycle + position, 0);
    endfunction

    // Returns the cycle of the group's allocation
    function automatic int plan_group(int bank, int group);
        int allocation;

        schedule.delete();
        for (int k = 0; k < group; k++) begin
            plan_block(2 * k, 2'b11, holder(bank, group, k, 0), holder(bank, group, k, 1));
            plan_block(2 * k, 2'b11, holder(bank, group, k, 2), holder(bank, group, k, 3));
            plan_block(2 * k + 1, 2'b11, holder(bank, group, 0, 0), holder(bank, group, 0, 1));
            plan_block(2 * k + 1, 2'b01, holder(bank, group, 0, 2), 15'd0);
        end

        allocation = 2 * group;
        foreach (group_updates[0][t]) begin
            bit [14:0] index [4];
            foreach (index[p]) index[p] = make_index(bank, 0, group_row(group, p), group_updates[p][t]);
            plan_block(allocation + t, 2'b11, index[0], index[1]);
            plan_block(allocation + t, 2'b11, index[2], index[3]);
        end
        return allocation;
    endfunction

    // Trains one group and lists its rows, then waits until every entry of
    // the run has been written back
    task automatic group_run(int bank, int group);
        int           allocation;
        int           lead;
        int           start;
        core_inputs_t plan [int];

        allocation = plan_group(bank, group);
        plan.delete();
        plan_schedule(plan, lead);
        play(plan, lead + allocation + group_updates[0].size() + 1, start);

        for (int p = 0; p < 4; p++) begin
            trained_row_t held;
            held.bank       = bank;
            held.entry      = group_entry(group, p);
            held.row        = group_row(group, p);
            held.increments = '0;
            foreach (group_updates[p][t]) held.increments[group_updates[p][t]]++;
            trained.push_back(held);
        end
        idle(GROUP_IDLE + 40);
    endtask

    task automatic set_vote_on_counter();
        for (int b = 0; b < BANKS; b++) begin
            ring_write(bank_node(b), 8'h00, 16'h00AA);
            ring_write(bank_node(b), 8'h04, 16'(GROUP_IDLE));
        end
        ring_settle();
    endtask

    // ---- counter_saturation: counters count up to 15 in every entry --------

    // Each row gets the increments of steps rotated by its entry and bank, so
    // every counter position sees 0 to 3, exactly 15, and 17, which would
    // wrap to 1 in four bits. The list for a row takes one increment of
    // every counter still short of its count in turn.
    task automatic test_counter_saturation();
        int steps [16];
        int thresholds [$];
        int wrong;

        steps      = '{17, 15, 0, 1, 2, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        thresholds = '{1, 2, 3, 4, 15};
        wrong      = 0;
        set_vote_on_counter();

        for (int b = 0; b < BANKS; b++) begin
            for (int group = 0; group < 4; group++) begin
                for (int p = 0; p < 4; p++) begin
                    int counts [16];
                    int rotation;
                    rotation = group_entry(group, p) + b;
                    foreach (counts[n]) counts[n] = steps[(n + rotation) % 16];
                    group_updates[p].delete();
                    for (int round = 0; round < 17; round++) begin
                        foreach (counts[n]) begin
                            if (counts[n] > round) group_updates[p].push_back(4'(n));
                        end
                    end
                end
                group_run(b, group);
            end
        end

        check_counts("counter saturation:", thresholds, wrong);
        $display("counter saturation: %0d rows at every entry of %0d banks, %0d lookups answered wrongly",
                 trained.size(), BANKS, wrong);
    endtask

    // ---- writeback_order: entries that expire together leave in age order ---

    // The four entries of a group are allocated in one cycle and last updated
    // in one cycle, so they become eligible for writeback at the same edge.
    // Array 0 takes one of them a cycle, oldest first, which is the lower
    // entry among those of one cycle. Every row must then read back the
    // counts of its own updates. Two entries written in one cycle would put
    // one merged word at a merged row and lose both rows' counts. Each group
    // row has its own single low row bit, so a merged row is never listed.
    task automatic test_writeback_order();
        int thresholds [$];
        int wrong;

        thresholds = '{1, 2, 3};
        wrong      = 0;
        set_vote_on_counter();

        for (int p = 0; p < 4; p++) group_updates[p] = '{4'(p), 4'(p), 4'(p + 4), 4'(p + 8)};
        for (int b = 0; b < BANKS; b++) begin
            for (int group = 0; group < 4; group++) group_run(b, group);
        end

        check_counts("writeback order:", thresholds, wrong);
        $display("writeback order: %0d rows at every entry of %0d banks, %0d lookups answered wrongly",
                 trained.size(), BANKS, wrong);
    endtask

    // ---- retire_queue: retirements that wait in the retire queue train -----

    // Two retirements of one cycle that name one payload array break rule 2,
    // and the second waits in the retire queue (interface document, section
    // 5.5). Each round looks its blocks up on thread 0 in retirement order
    // and then retires them by a pattern of cycles, one character a position:
    // E an even block, O an odd block, - none. A model of the queue, from
    // section 5.5, gives each retirement's outcome: served, possibly after
    // waiting, or dropped. Every branch trains a counter of its own in array
    // 0 of a bank, so a served retirement leaves both its counters at 1 and a
    // dropped one leaves them at 0, which the counts read back at
    // CTR_THRESHOLD 1. A round's lookups find their counters at 0 and must
    // answer low, so a block left valid would still count its branches in
    // LOWCONF_T0, which must be 0 after each round, when every block is
    // freed, whether served or dropped. RETIRES_QUEUED and RETIRES_DROPPED,
    // and each bank's UPDATES_APPLIED and UPDATES_DROPPED, must move by the
    // model's counts. The rounds must serve two waiting retirements of
    // different arrays in one cycle at least RQ_WAITING_PAIRS times, and fill
    // the queue until a retirement is dropped at least RQ_DROPS times.
    localparam int RQ_RANDOM_ROUNDS = 4;
    localparam int RQ_RANDOM_BLOCKS = 24;
    localparam int RQ_WAITING_PAIRS = 12;
    localparam int RQ_DROPS         = 2;

    typedef struct packed {
        int serial;
        int array;
    } rq_entry_t;

    int rq_round  = 0;
    int rq_serial = 0;
    int rq_trained [int];
    int rq_queued  = 0;
    int rq_dropped = 0;
    int rq_pairs   = 0;
    int rq_updates [BANKS];

    // Branch k of the retirement with the given serial
    function automatic bit [14:0] rq_index(int serial, int k);
        int t;
        t = serial / BANKS;
        return make_index(serial % BANKS, 0, t / 8, 2 * (t % 8) + k);
    endfunction

    // A pattern of random cycles, biased to pairs on one array, until either
    // array has RQ_RANDOM_BLOCKS blocks or more, then empty cycles to drain
    function automatic void rq_random_pattern(inout int unsigned seed, ref string pattern [$]);
        int    count [2];
        string cycle;
        count   = '{0, 0};
        pattern.delete();
        while (count[0] < RQ_RANDOM_BLOCKS && count[1] < RQ_RANDOM_BLOCKS) begin
            int pick;
            seed = seed * 1103515245 + 12345;
            pick = int'((seed >> 16) % 20);
            if (pick < 4)       cycle = "EE";
            else if (pick < 8)  cycle = "OO";
            else if (pick < 11) cycle = "EO";
            else if (pick < 14) cycle = "OE";
            else if (pick < 15) cycle = "E-";
            else if (pick < 16) cycle = "-O";
            else if (pick < 17) cycle = "O-";
            else if (pick < 18) cycle = "-E";
            else                cycle = "--";
            for (int p = 0; p < 2; p++) begin
                if (cycle[p] == "E") count[0]++;
                if (cycle[p] == "O") count[1]++;
            end
            pattern.push_back(cycle);
        end
        repeat (6) pattern.push_back("--");
    endfunction

    task automatic retire_queue_round(string pattern [$]);
        int           ev_cycle [$];
        int           ev_position [$];
        int           ev_id [$];
        int           ev_serial [$];
        int           next_id [2];
        int           lookups;
        int           lead;
        int           start;
        int           i;
        bit [15:0]    lowconf;
        bit [3:0]     slots_used [$];
        rq_entry_t    waiting [$];
        core_inputs_t plan [int];

        // blocks in retirement order
        next_id = '{0, 1};
        foreach (pattern[c]) begin
            for (int p = 0; p < 2; p++) begin
                int array;
                if (pattern[c][p] == "-") continue;
                array = (pattern[c][p] == "O") ? 1 : 0;
                ev_cycle.push_back(c);
                ev_position.push_back(p);
                ev_id.push_back(next_id[array]);
                ev_serial.push_back(rq_serial);
                next_id[array] += 2;
                rq_serial++;
            end
        end

        // lookups in the same order, two blocks a cycle where the arrays differ
        lookups = 0;
        i = 0;
        while (i < ev_id.size()) begin
            core_inputs_t c;
            int           blocks;
            blocks = (i + 1 < ev_id.size() && ev_id[i][0] != ev_id[i + 1][0]) ? 2 : 1;
            c = '0;
            for (int position = 0; position < blocks; position++) begin
                set_block(c, position, ev_id[i + position], 0);
                aim(c, 2 * position, rq_index(ev_serial[i + position], 0), 1'b0);
                aim(c, 2 * position + 1, rq_index(ev_serial[i + position], 1), 1'b0);
            end
            plan[lookups] = c;
            slots_used.push_back(c.fe_valid);
            lookups++;
            i += blocks;
        end
        lead = lookups + 14;
        foreach (ev_id[e]) begin
            core_inputs_t c;
            c = plan.exists(lead + ev_cycle[e]) ? plan[lead + ev_cycle[e]] : '0;
            add_retire(c, ev_position[e], ev_id[e]);
            plan[lead + ev_cycle[e]] = c;
        end

        // the queue as section 5.5 serves it
        i = 0;
        for (int c = 0; c < pattern.size() || waiting.size() > 0; c++) begin
            rq_entry_t candidates [$];
            int        held;
            int        served;
            candidates = waiting;
            held       = waiting.size();
            waiting.delete();
            while (i < ev_id.size() && ev_cycle[i] == c) begin
                rq_entry_t entry;
                entry.serial = ev_serial[i];
                entry.array  = ev_id[i] % 2;
                candidates.push_back(entry);
                i++;
            end
            served = 0;
            if (candidates.size() > 0) served = 1;
            if (candidates.size() > 1 && candidates[1].array != candidates[0].array) served = 2;
            if (served == 2 && held >= 2) rq_pairs++;
            for (int k = 0; k < candidates.size(); k++) begin
                if (k < served) begin
                    for (int b = 0; b < 2; b++) rq_trained[rq_index(candidates[k].serial, b)] = 1;
                    rq_updates[candidates[k].serial % BANKS] += 2;
                end else if (k < held) begin
                    waiting.push_back(candidates[k]);
                end else if (waiting.size() < 4) begin
                    waiting.push_back(candidates[k]);
                    rq_queued++;
                end else begin
                    rq_dropped++;
                end
            end
        end

        play(plan, lead + pattern.size() + 1, start);

        // the counters are still 0 at the lookups, which answer low
        foreach (slots_used[k]) begin
            bit [7:0] word;
            word = answers.exists(start + k + 7) ? answers[start + k + 7] : 8'd0;
            expect_equal($sformatf("retire queue: round %0d, lookup cycle %0d answered", rq_round, k), word[7:4],
                         slots_used[k]);
            expect_equal($sformatf("retire queue: round %0d, lookup cycle %0d answered high", rq_round, k), word[3:0], 0);
        end

        // every block of the round is freed, served or dropped, so none of
        // its low branches still counts
        idle(100);
        ring_read(3, 8'h20, lowconf);
        expect_equal($sformatf("retire queue: round %0d, LOWCONF_T0 after the round", rq_round), lowconf, 0);
        rq_round++;
    endtask

    // RETIRES_QUEUED and RETIRES_DROPPED, then each bank's UPDATES_APPLIED
    // and UPDATES_DROPPED
    task automatic rq_read_status(ref bit [15:0] counts [2 + 2 * BANKS]);
        int tags [$];
        tags.push_back(ring_read_start(3, 8'h10));
        tags.push_back(ring_read_start(3, 8'h11));
        for (int b = 0; b < BANKS; b++) begin
            tags.push_back(ring_read_start(bank_node(b), 8'h12));
            tags.push_back(ring_read_start(bank_node(b), 8'h13));
        end
        foreach (tags[k]) ring_read_wait(tags[k], counts[k]);
    endtask

    task automatic test_retire_queue();
        string       pattern [$];
        int unsigned seed;
        int          thresholds [$];
        int          wrong;
        int          rows [int];
        bit [15:0]   start_count [2 + 2 * BANKS];
        bit [15:0]   end_count [2 + 2 * BANKS];
        bit [15:0]   expected [2 + 2 * BANKS];
        string       names [2 + 2 * BANKS];

        set_vote_on_counter();
        foreach (rq_updates[b]) rq_updates[b] = 0;
        names[0] = "RETIRES_QUEUED";
        names[1] = "RETIRES_DROPPED";
        for (int b = 0; b < BANKS; b++) begin
            names[2 + 2 * b]     = $sformatf("bank %0d UPDATES_APPLIED", b);
            names[2 + 2 * b + 1] = $sformatf("bank %0d UPDATES_DROPPED", b);
        end
        idle(20);
        rq_read_status(start_count);

        // two waiting retirements of arrays 0 and 1, then of arrays 1 and 0
        retire_queue_round('{"EE", "EO", "--", "--"});
        retire_queue_round('{"OO", "OE", "--", "--"});
        // a waiting retirement beside a new one on either position
        retire_queue_round('{"OO", "-E", "--", "EE", "O-", "--", "EE", "OE", "--", "--"});
        // the queue filled until retirements are dropped, then drained in pairs
        retire_queue_round('{"EE", "EO", "EE", "EO", "OE", "EO", "OO", "EE", "EE", "EE", "OO", "--", "--", "--",
                              "--", "--", "--"});
        seed = 32'd2026;
        for (int r = 0; r < RQ_RANDOM_ROUNDS; r++) begin
            rq_random_pattern(seed, pattern);
            retire_queue_round(pattern);
        end
        idle(100);

        rq_read_status(end_count);
        expected[0] = 16'(rq_queued);
        expected[1] = 16'(rq_dropped);
        for (int b = 0; b < BANKS; b++) begin
            expected[2 + 2 * b]     = 16'(rq_updates[b]);
            expected[2 + 2 * b + 1] = 16'd0;
        end
        foreach (names[k]) begin
            expect_equal({"retire queue: ", names[k], " moved by"}, 16'(end_count[k] - start_count[k]), expected[k]);
        end

        checks++;
        if (rq_pairs < RQ_WAITING_PAIRS) begin
            fail($sformatf("retire queue: the rounds served two waiting retirements of different arrays in %0d cycles, fewer than %0d",
                           rq_pairs, RQ_WAITING_PAIRS));
        end
        checks++;
        if (rq_dropped < RQ_DROPS) begin
            fail($sformatf("retire queue: the rounds dropped %0d retirements, fewer than %0d", rq_dropped, RQ_DROPS));
        end

        // every row that a branch trained, with its counts
        for (int s = 0; s < rq_serial; s++) begin
            bit [14:0] index;
            index = rq_index(s, 0);
            rows[int'(index[1:0]) * 128 + int'(index[10:4])] = 1;
        end
        foreach (rows[key]) begin
            trained_row_t held;
            held.bank       = key / 128;
            held.entry      = -1;
            held.row        = 7'(key % 128);
            held.increments = '0;
            for (int n = 0; n < 16; n++) begin
                bit [14:0] index;
                index = make_index(held.bank, 0, held.row, n);
                if (rq_trained.exists(index)) held.increments[n] = 8'(rq_trained[index]);
            end
            trained.push_back(held);
        end

        thresholds = '{1};
        wrong      = 0;
        check_counts("retire queue:", thresholds, wrong);
        $display("retire queue: %0d retirements, %0d queued, %0d dropped, %0d cycles serving two waiting retirements, %0d rows, %0d lookups answered wrongly",
                 rq_serial, rq_queued, rq_dropped, rq_pairs, trained.size(), wrong);
    endtask

    // ---- Main -------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0714;
        $display("test %s period %0.4f ns", test_name, period_ns);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(2000000.0);
                $display("BENCH FAIL watchdog at %0t", $realtime);
                $finish;
            end
        join_none

        start_up();
        case (test_name)
            "registers":          test_registers();
            "status_age":         for (int b = 0; b < BANKS; b++) status_age(b);
            "writeback_pairs":    test_writeback_pairs();
            "lookup_ports":       test_lookup_ports();
            "idle_restart":       test_idle_restart();
            "counter_saturation": test_counter_saturation();
            "writeback_order":    test_writeback_order();
            "retire_queue":       test_retire_queue();
            default:              fail($sformatf("unknown test %s", test_name));
        endcase

        $display("checks %0d, cycles %0d", checks, clk_edges);
        if (checks == 0) fail("nothing checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
