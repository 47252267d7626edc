// ---------------------------------------------------------------------------
// dunnart_bce_tb.sv
// Self-checking top-level testbench of the estimator
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dunnart_bce_tb;

  import bce_ref_model_pkg::*;
  import bce_traffic_pkg::*;

  // ---- Run options ----------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  int    min_checks;
  real   watchdog_ns;

  localparam int READY_MIN_CYCLES   = 128;
  localparam int READY_LIMIT_CYCLES = 400;
  localparam int FLOOD_CYCLES       = 3300;

  // ---- Ports and design -----------------------------------------------------

  // Declared with values, because gate-level runs fill uninitialised variables
  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_mode  = 1'b0;
  core_inputs_t drive;
  logic [15:0]  ring_in;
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
    .fe_pred_taken   (drive.fe_pred_taken),
    .fe_block_id     (drive.fe_block_id),
    .fe_thread       (drive.fe_thread),
    .fe_conf_valid   (fe_conf_valid),
    .fe_conf_high    (fe_conf_high),
    .fe_prio_order   (fe_prio_order),
    .fe_throttle     (fe_throttle),
    .fe_ready        (fe_ready),
    .rn_icount       (drive.rn_icount),
    .be_res_valid    (drive.be_res_valid),
    .be_res_block    (drive.be_res_block),
    .be_res_slot     (drive.be_res_slot),
    .be_res_mispred  (drive.be_res_mispred),
    .be_ret_valid    (drive.be_ret_valid),
    .be_ret_block    (drive.be_ret_block),
    .be_flush_valid  (drive.be_flush_valid),
    .be_flush_thread (drive.be_flush_thread),
    .be_flush_block  (drive.be_flush_block),
    .be_flush_slot   (drive.be_flush_slot),
    .be_flush_taken  (drive.be_flush_taken),
    .be_flush_kind   (drive.be_flush_kind),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (22'd0),
    .scan_out        (scan_out)
  );

  // ---- Bench state ----------------------------------------------------------

  bce_ref_model model;
  bce_traffic   traffic;

  event         cycle_done;
  event         ring_done;

  int           errors;
  int           checks;
  int           directed_checks;
  int           ring_checks;
  bit           engine_on          = 1'b0;
  bit           ring_engine_on     = 1'b0;
  bit           core_reset_request = 1'b1;
  bit           ring_reset_request = 1'b1;
  bit           scan_mode_request  = 1'b0;

  bit [31:0]    icount_value;
  bit           icount_random;
  bit           icount_before_ready;
  bit           ready_state;
  int           release_edge;
  int           ring_held_edge;
  int           ready_edge;
  int           answered_total;
  bit [7:0]     answers [int];
  bce_fetch_cycle armed_fetch;
  core_inputs_t armed_backend;
  bit           armed;
  int           armed_edge;

  bit [15:0]    ring_words [$];
  int           ring_tags [$];
  bit [15:0]    armed_ring_words [$];
  int           armed_ring_tags [$];
  int           capture_edge [$];
  int           capture_tag [$];
  bit [15:0]    read_value [int];
  bit           timed_reads;
  real          read_entry_ns [int];
  int           next_tag;
  int           ring_release_edge;

  // status registers as last read
  bit [15:0]    status_lost [BANKS];
  bit [15:0]    status_lost_fill [BANKS];
  bit [15:0]    status_applied [BANKS];
  bit [15:0]    status_dropped [BANKS];
  bit [15:0]    status_queued;
  bit [15:0]    status_retire_dropped;
  bit [15:0]    status_lowconf [THREADS];
  int unsigned  expected_updates_dropped [BANKS];
  bit           retire_status_exact;

  // ---- Reporting ------------------------------------------------------------

  function void fail(string text);
    errors++;
    if (errors <= 25) $display("BENCH ERROR %0t: %s", $realtime, text);
  endfunction

  function void expect_equal(string what, longint seen, longint expected);
    directed_checks++;
    if (seen != expected) fail($sformatf("%s: seen %0h, expected %0h", what, seen, expected));
  endfunction

  // ---- Clocks ---------------------------------------------------------------

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // ---- Core side, once per clk cycle ----------------------------------------

  always @(negedge clk) begin
    if (engine_on && model != null) begin
      core_cycle();
      -> cycle_done;
    end
  end

  function void core_cycle();
    core_inputs_t next;
    bit           ready;
    int           edge_number;

    rst_n     = !core_reset_request;
    scan_mode = scan_mode_request;
    check_core_outputs();

    ready       = fe_ready === 1'b1;
    edge_number = model.edge_count + 1;
    traffic.seen_order = fe_prio_order;

    if (armed && ready && !model.in_reset && armed_edge < 0) begin
      next = '0;
      traffic.fill_lookups(next, armed_fetch);
      next.be_res_valid    = armed_backend.be_res_valid;
      next.be_res_block    = armed_backend.be_res_block;
      next.be_res_slot     = armed_backend.be_res_slot;
      next.be_res_mispred  = armed_backend.be_res_mispred;
      next.be_ret_valid    = armed_backend.be_ret_valid;
      next.be_ret_block    = armed_backend.be_ret_block;
      next.be_flush_valid  = armed_backend.be_flush_valid;
      next.be_flush_thread = armed_backend.be_flush_thread;
      next.be_flush_block  = armed_backend.be_flush_block;
      next.be_flush_slot   = armed_backend.be_flush_slot;
      next.be_flush_taken  = armed_backend.be_flush_taken;
      next.be_flush_kind   = armed_backend.be_flush_kind;
      armed_edge = edge_number;
    end else begin
      next = traffic.build(edge_number, ready);
    end

    // in-flight counts stay at zero until the core is up, so the first order is fixed
    if (!ready_state && !icount_before_ready) next.rn_icount = '0;
    else if (icount_random) next.rn_icount = random_icount(drive.rn_icount);
    else next.rn_icount = icount_value;

    traffic.observe(next, ready && model.local_ok, edge_number);
    drive = next;
    model.step(next, rst_n, scan_mode, ready, $realtime + period_ns / 2.0);
    if (model.in_reset) traffic.core_reset();
    traffic.after_step();
  endfunction

  function bit [31:0] random_icount(bit [31:0] previous);
    bit [31:0] result;
    int        t;
    int        value;
    result = previous;
    if ($urandom % 4 == 0) begin
      t     = $urandom % THREADS;
      value = int'(previous[8*t +: 8]) + int'($urandom % 9) - 4;
      if (value < 0) value = 0;
      if (value > 63) value = 63;
      result[8*t +: 8] = 8'(value);
    end
    return result;
  endfunction

  function void check_core_outputs();
    bce_lookup_group g;
    bit [3:0]        expected_valid;
    string           message;
    int              answers_oldest;

    if (model.edge_count < 4) return;
    checks++;

    if ($isunknown({fe_conf_valid, fe_ready, fe_prio_order, fe_throttle})) begin
      fail($sformatf("unknown output: conf_valid %b ready %b order %b throttle %b", fe_conf_valid, fe_ready,
                     fe_prio_order, fe_throttle));
      return;
    end

    g = model.output_group();
    expected_valid = (g != null) ? g.valid : 4'd0;
    if (fe_conf_valid !== expected_valid) begin
      fail($sformatf("edge %0d: fe_conf_valid %b, expected %b", model.edge_count, fe_conf_valid, expected_valid));
    end
    if (g != null) begin
      if ($isunknown(fe_conf_high & g.valid)) begin
        message = "";
        for (int s = 0; s < SLOTS; s++) begin
          if (g.valid[s]) message = {message, $sformatf(" slot %0d index %04h counter %0d;", s, g.index[s], g.counter[s])};
        end
        fail($sformatf("edge %0d: fe_conf_high %b unknown (lookups sampled at edge %0d:%s)", model.edge_count,
                       fe_conf_high, g.accept_edge, message));
      end
      if (!model.check_answers(g, fe_conf_high & g.valid, message)) begin
        fail($sformatf("edge %0d: fe_conf_high %b: %s", model.edge_count, fe_conf_high, message));
      end
    end
    answered_total += $countones(fe_conf_valid);
    if (answers.size() > 64) begin
      void'(answers.first(answers_oldest));
      answers.delete(answers_oldest);
    end
    answers[model.edge_count] = {fe_conf_valid, fe_conf_high & fe_conf_valid};

    if (!model.check_order(fe_prio_order, fe_throttle, message)) begin
      fail($sformatf("edge %0d: %s", model.edge_count, message));
    end

    // fe_ready: low in reset, rises once after the clear, then stays
    if (model.in_reset) begin
      if (fe_ready !== 1'b0) fail($sformatf("edge %0d: fe_ready high in reset", model.edge_count));
      ready_state  = 0;
      release_edge = -1;
    end else begin
      if (release_edge < 0) release_edge = model.edge_count;
      if (model.ring_in_reset) ring_held_edge = model.edge_count;
      if (fe_ready && !ready_state) begin
        ready_state = 1;
        ready_edge  = model.edge_count;
        if (ready_edge - release_edge < READY_MIN_CYCLES) begin
          fail($sformatf("fe_ready rose %0d cycles after reset, before the table clear", ready_edge - release_edge));
        end
      end else if (!fe_ready && ready_state) begin
        fail($sformatf("edge %0d: fe_ready fell outside reset", model.edge_count));
        ready_state = 0;
      end else if (!ready_state && !model.ring_in_reset && ring_release_edge >= 0 &&
                   model.edge_count - ((ring_held_edge > release_edge) ? ring_held_edge : release_edge) >
                   READY_LIMIT_CYCLES) begin
        fail($sformatf("fe_ready still low %0d cycles after reset", model.edge_count - release_edge));
        release_edge = model.edge_count;
      end
    end
  endfunction

  // ---- Ring side, once per ring_clk cycle -----------------------------------

  always @(negedge ring_clk) begin
    if (ring_engine_on && model != null) begin
      ring_cycle();
      -> ring_done;
    end
  end

  function void ring_cycle();
    bit [15:0] expected;
    bit [15:0] mask;
    bit [15:0] word;
    int        tag;

    ring_rst_n = !ring_reset_request;

    if (model.ring_edge_count >= 4) begin
      ring_checks++;
      expected = model.ring_expected(mask);
      if ($isunknown(ring_out)) begin
        fail($sformatf("ring edge %0d: ring_out unknown", model.ring_edge_count));
      end else if (((ring_out ^ expected) & mask) != 16'd0) begin
        fail($sformatf("ring edge %0d: ring_out %04h, expected %04h (mask %04h)", model.ring_edge_count, ring_out,
                       expected, mask));
      end
    end
    while (capture_edge.size() > 0 && capture_edge[0] <= model.ring_edge_count) begin
      read_value[capture_tag[0]] = ring_out;
      void'(capture_edge.pop_front());
      void'(capture_tag.pop_front());
    end
    if (!model.ring_in_reset) ring_release_edge = (ring_release_edge < 0) ? model.ring_edge_count : ring_release_edge;
    else ring_release_edge = -1;

    word = 16'h0000;
    tag  = -1;
    if (armed_ring_words.size() > 0 && (model.ring_local_ok || !model.ring_in_reset)) begin
      word = armed_ring_words.pop_front();
      tag  = armed_ring_tags.pop_front();
    end else if (ring_words.size() > 0) begin
      word = ring_words.pop_front();
      tag  = ring_tags.pop_front();
    end
    ring_in = word;
    model.ring_step(word, ring_rst_n, scan_mode, $realtime + ring_period_ns / 2.0);
    if (tag >= 0) begin
      capture_edge.push_back(model.ring_edge_count + 5);
      capture_tag.push_back(tag);
      if (timed_reads) read_entry_ns[tag] = $realtime + ring_period_ns / 2.0;
    end
  endfunction

  // ---- Ring transfers -------------------------------------------------------

  function automatic bit [15:0] command(int node, bit write, int addr);
    return {1'b1, write, 3'(node), 1'b0, 2'b00, 8'(addr)};
  endfunction

  function automatic void ring_write(int node, int addr, bit [15:0] data);
    ring_words.push_back(command(node, 1, addr));
    ring_tags.push_back(-1);
    ring_words.push_back(data);
    ring_tags.push_back(-1);
  endfunction

  function automatic int ring_read_start(int node, int addr);
    int tag;
    tag = next_tag++;
    ring_words.push_back(command(node, 0, addr));
    ring_tags.push_back(-1);
    ring_words.push_back(16'h0000);
    ring_tags.push_back(tag);
    return tag;
  endfunction

  task automatic ring_read_wait(int tag, output bit [15:0] value);
    int waited;
    waited = 0;
    while (!read_value.exists(tag)) begin
      @(ring_done);
      waited++;
      if (waited > 2000) begin
        fail("ring read never returned");
        value = '0;
        return;
      end
    end
    value = read_value[tag];
    read_value.delete(tag);
  endtask

  task automatic ring_read(int node, int addr, output bit [15:0] value);
    int tag;
    tag = ring_read_start(node, addr);
    ring_read_wait(tag, value);
  endtask

  task automatic ring_idle();
    while (ring_words.size() > 0 || capture_edge.size() > 0) @(ring_done);
    repeat (7) @(ring_done);
  endtask

  task automatic settle_config();
    ring_idle();
    #(TRANSFER_LIMIT_NS + 20.0);
  endtask

  task automatic write_banks(int addr, bit [15:0] data);
    for (int b = 0; b < BANKS; b++) ring_write(bank_node(b), addr, data);
  endtask

  // Vote on the counter alone, high from a count of one, so each answer shows
  // whether its counter was ever trained.
  task automatic probe_config();
    write_banks(8'h00, 16'h00AA);
    write_banks(8'h01, 16'h0001);
    settle_config();
  endtask

  // ---- Cycles ---------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_edge(int edge_number);
    while (model.edge_count < edge_number) @(cycle_done);
  endtask

  // Answers of the lookups sampled at an edge, as seen six edges later
  task automatic answer_of(int edge_number, output bit [3:0] valid, output bit [3:0] high);
    bit [7:0] word;
    wait_edge(edge_number + 7);
    word  = answers.exists(edge_number + 6) ? answers[edge_number + 6] : 8'd0;
    valid = word[7:4];
    high  = word[3:0];
  endtask

  task automatic present(bce_fetch_cycle c, output int edge_number);
    traffic.fetch_queue.push_back(c);
    while (traffic.fetch_queue.size() > 0) @(cycle_done);
    edge_number = model.edge_count;
  endtask

  task automatic send(core_inputs_t be, output int edge_number);
    traffic.backend_queue.push_back(be);
    while (traffic.backend_queue.size() > 0) @(cycle_done);
    edge_number = model.edge_count;
  endtask

  function automatic core_inputs_t flush_of(int thread, int id, int slot, bit taken);
    core_inputs_t be;
    be = '0;
    be.be_flush_valid  = 1;
    be.be_flush_thread = 2'(thread);
    be.be_flush_block  = 7'(id);
    be.be_flush_slot   = 1'(slot);
    be.be_flush_taken  = taken;
    return be;
  endfunction

  function automatic core_inputs_t squash_of(int thread, int id, int slot, int kind);
    core_inputs_t be;
    be = flush_of(thread, id, slot, 1'b1);
    be.be_flush_kind = 2'(kind);
    return be;
  endfunction

  function automatic core_inputs_t retire_of(int first, int second);
    core_inputs_t be;
    be = '0;
    if (first >= 0) begin
      be.be_ret_valid[0]   = 1;
      be.be_ret_block[6:0] = 7'(first);
    end
    if (second >= 0) begin
      be.be_ret_valid[1]    = 1;
      be.be_ret_block[13:7] = 7'(second);
    end
    return be;
  endfunction

  function automatic void add_resolution(ref core_inputs_t be, input int port, int id, int slot, bit mispredicted);
    be.be_res_valid[port]        = 1;
    be.be_res_block[7*port +: 7] = 7'(id);
    be.be_res_slot[port]         = 1'(slot);
    be.be_res_mispred[port]      = mispredicted;
  endfunction

  function automatic bit [14:0] make_index(int bank, int array, int row, int counter);
    return {4'(counter), 7'(row), 2'(array), 2'(bank)};
  endfunction

  // A lookup that returns low under the default vote: TAGE and margin below threshold
  function automatic bce_fetch_cycle low_block(int id, int thread, bit [14:0] first, bit [14:0] second,
                                               bit [1:0] branches);
    bce_fetch_cycle c;
    c = new();
    c.block_id[0] = id;
    c.block_id[1] = id ^ 1;
    if (branches[0]) c.aim(0, thread, first, 1'($urandom), 3'd0, 8'd0);
    if (branches[1]) c.aim(1, thread, second, 1'($urandom), 3'd0, 8'd0);
    c.thread[0] = thread;
    return c;
  endfunction

  function automatic void add_block(bce_fetch_cycle c, int position, int id, int thread, bit [14:0] first,
                                    bit [14:0] second, bit [1:0] branches, bit [2:0] tage_value,
                                    bit [7:0] margin_value);
    c.block_id[position] = id;
    c.thread[position]   = thread;
    if (branches[0]) c.aim(2*position, thread, first, 1'($urandom), tage_value, margin_value);
    if (branches[1]) c.aim(2*position + 1, thread, second, 1'($urandom), tage_value, margin_value);
  endfunction

  // ---- Reset and start ------------------------------------------------------

  task automatic start_up();
    core_reset_request = 1;
    ring_reset_request = 1;
    engine_on      = 1;
    ring_engine_on = 1;
    repeat (4) @(ring_done);
    ring_reset_request = 0;
    repeat (2) @(ring_done);
    cycles(3);
    core_reset_request = 0;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ready_state && fe_ready === 1'b1)) begin
      @(cycle_done);
      waited++;
      if (waited > 4000) begin
        fail("fe_ready never rose");
        return;
      end
    end
  endtask

  // ---- Quiet periods, draining and status -----------------------------------

  task automatic quiesce();
    traffic.fetch_on   = 0;
    traffic.backend_on = 0;
    while (traffic.fetch_queue.size() > 0 || traffic.backend_queue.size() > 0) @(cycle_done);
    cycles(30);
    repeat (25) @(ring_done);
  endtask

  // Without settle, the ring is not waited for and the back end is left off
  task automatic drain(bit settle = 1);
    bit  saved_retire_on;
    real saved_flush_rate;
    int  saved_retire_age;
    bit  saved_pairs;
    bit  saved_odd_first;
    int  waited;
    saved_retire_on  = traffic.retire_on;
    saved_flush_rate = traffic.flush_rate;
    saved_retire_age = traffic.retire_age;
    saved_pairs      = traffic.retire_pairs_only;
    saved_odd_first  = traffic.retire_odd_first;
    traffic.fetch_on          = 0;
    traffic.backend_on        = 1;
    traffic.resolve_on        = 1;
    traffic.retire_on         = 1;
    traffic.flush_rate        = 0.0;
    traffic.retire_age        = 12;
    traffic.retire_pairs_only = 0;
    traffic.retire_odd_first  = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      if (traffic.state[i] == ID_ISSUED || traffic.state[i] == ID_RECORDED) begin
        traffic.hold[i] = 0;
        if (traffic.state[i] == ID_RECORDED) begin
          traffic.drop_resolutions(i, 2);
          for (int k = 0; k < 2; k++) begin
            if (traffic.to_resolve[i][k]) begin
              traffic.resolve_id.push_back(i);
              traffic.resolve_slot.push_back(k);
              traffic.resolve_due.push_back(traffic.issued_edge[i] + 12);
            end
          end
        end
      end else if (traffic.hold[i] && traffic.state[i] == ID_TAKEN) begin
        traffic.release_id(i);
      end
    end
    waited = 0;
    while (traffic.in_flight() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("drain: %0d blocks still in flight", traffic.in_flight()));
        for (int i = 0; i < BLOCKS; i++) begin
          if (traffic.state[i] == ID_ISSUED || traffic.state[i] == ID_RECORDED) begin
            $display("  block %0d state %0d hold %0d to_resolve %b issued %0d valid %0d", i, traffic.state[i],
                     traffic.hold[i], traffic.to_resolve[i], traffic.issued_edge[i], model.block_valid[i]);
          end
        end
        break;
      end
    end
    traffic.retire_on         = saved_retire_on;
    traffic.flush_rate        = saved_flush_rate;
    traffic.retire_age        = saved_retire_age;
    traffic.retire_pairs_only = saved_pairs;
    traffic.retire_odd_first  = saved_odd_first;
    if (settle) begin
      quiesce();
    end else begin
      traffic.backend_on = 0;
    end
  endtask

  task automatic read_status();
    int tags [$];
    bit [15:0] value;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 8'h10; a <= 8'h13; a++) tags.push_back(ring_read_start(bank_node(b), a));
    end
    tags.push_back(ring_read_start(3, 8'h10));
    tags.push_back(ring_read_start(3, 8'h11));
    for (int t = 0; t < THREADS; t++) tags.push_back(ring_read_start(3, 8'h20 + t));
    for (int b = 0; b < BANKS; b++) begin
      ring_read_wait(tags[4*b], status_lost[b]);
      ring_read_wait(tags[4*b + 1], status_lost_fill[b]);
      ring_read_wait(tags[4*b + 2], status_applied[b]);
      ring_read_wait(tags[4*b + 3], status_dropped[b]);
    end
    ring_read_wait(tags[16], status_queued);
    ring_read_wait(tags[17], status_retire_dropped);
    for (int t = 0; t < THREADS; t++) ring_read_wait(tags[18 + t], status_lowconf[t]);
  endtask

  function automatic string per_bank(bit [15:0] values [BANKS]);
    return $sformatf("%0d %0d %0d %0d", values[0], values[1], values[2], values[3]);
  endfunction

  task automatic read_status_settled();
    repeat (25) @(ring_done);
    read_status();
  endtask

  task automatic check_status(string where);
    quiesce();
    read_status();
    for (int b = 0; b < BANKS; b++) begin
      directed_checks++;
      if (status_lost_fill[b] < 16'(model.fill_losses_needed[b])) begin
        fail($sformatf("%s: bank %0d LOOKUPS_LOST_TO_FILL %0d, but %0d answers needed an urgent fill", where, b,
                       status_lost_fill[b], model.fill_losses_needed[b]));
      end
      if (status_lost_fill[b] == 16'd0) begin
        expect_equal($sformatf("%s: bank %0d LOOKUPS_LOST", where, b), status_lost[b], 16'(model.lookups_lost[b]));
      end else if (status_lost[b] < status_lost_fill[b]) begin
        fail($sformatf("%s: bank %0d LOOKUPS_LOST %0d below LOOKUPS_LOST_TO_FILL %0d", where, b, status_lost[b],
                       status_lost_fill[b]));
      end
      expect_equal($sformatf("%s: bank %0d UPDATES_APPLIED", where, b), status_applied[b],
                   16'(model.updates_applied[b] - expected_updates_dropped[b]));
      expect_equal($sformatf("%s: bank %0d UPDATES_DROPPED", where, b), status_dropped[b],
                   16'(expected_updates_dropped[b]));
    end
    if (retire_status_exact) begin
      expect_equal($sformatf("%s: RETIRES_QUEUED", where), status_queued, 16'(model.retires_queued));
      expect_equal($sformatf("%s: RETIRES_DROPPED", where), status_retire_dropped, 16'(model.retires_dropped));
    end
    for (int t = 0; t < THREADS; t++) begin
      expect_equal($sformatf("%s: LOWCONF_T%0d", where, t), status_lowconf[t], 16'(model.count_reg[t]));
    end
    $display("status %s: lost %s, lost to fill %s, applied %s, dropped %s", where, per_bank(status_lost),
             per_bank(status_lost_fill), per_bank(status_applied), per_bank(status_dropped));
  endtask

  // One lookup on each array of bank 0. The vote tables used with it ignore
  // the counter, and each pair of margin threshold and table gives its own
  // answers: 32 and F0 give 0111, 100 and F0 give 0100, 32 and 3C give 0010,
  // 100 and 3C give 0001 (slot 3 to slot 0).
  task automatic vote_probe(bit [3:0] expected, string what);
    bce_fetch_cycle c;
    int             edge_number;
    bit [3:0]       valid;
    bit [3:0]       high;
    bit [2:0]       tage [SLOTS];
    bit [7:0]       margin [SLOTS];
    tage   = '{3'd7, 3'd0, 3'd7, 3'd0};
    margin = '{8'd50, 8'd50, 8'd150, 8'd10};
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    for (int s = 0; s < SLOTS; s++) c.aim(s, 1, make_index(0, s, 33, s), 1'($urandom), tage[s], margin[s]);
    c.thread[1] = 1;
    present(c, edge_number);
    answer_of(edge_number, valid, high);
    expect_equal(what, high, expected);
  endtask

  // ---- Training -------------------------------------------------------------

  // Each round looks every index up once and retires it without a misprediction.
  task automatic train(bit [14:0] indices [$], int rounds, int thread);
    real saved_mispredict;
    int  edge_number;
    saved_mispredict = traffic.mispredict_rate;
    traffic.mispredict_rate = 0.0;
    traffic.backend_on      = 1;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < indices.size(); i += 4) begin
        bce_fetch_cycle c;
        int             even;
        int             odd;
        c = new();
        even = traffic.take_id(0);
        odd  = traffic.take_id(1);
        c.block_id[0] = even;
        c.block_id[1] = odd;
        for (int s = 0; s < 4 && i + s < indices.size(); s++) c.aim(s, thread, indices[i + s], 1'($urandom), 0, 0);
        c.thread[1] = thread;
        if (!c.valid[2] && !c.valid[3]) begin
          traffic.release_id(odd);
        end
        present(c, edge_number);
      end
      cycles(2);
    end
    drain();
    traffic.mispredict_rate = saved_mispredict;
  endtask

  function automatic void random_aim_set(int size, int banks_used, int arrays_used, int rows_used);
    traffic.aim_set.delete();
    for (int i = 0; i < size; i++) begin
      traffic.aim_set.push_back(make_index($urandom % banks_used, $urandom % arrays_used, $urandom % rows_used,
                                           $urandom % 16));
    end
  endfunction

  // ---- workload: four lookups and four updates per cycle --------------------

  task automatic test_workload();
    int        window;
    int        answered_before;
    int        answered_after;
    int        full_before;
    bit [15:0] applied_before [BANKS];
    int        updates;
    real       start_ns;
    real       end_ns;
    real       lookups_rate;
    real       updates_rate;

    if (!$value$plusargs("cycles=%d", window)) window = 3000;
    min_checks = window + 1000;
    random_aim_set(1024, 4, 4, 128);
    traffic.aim_rate          = 0.5;
    traffic.full_rate         = 1;
    traffic.use_priority      = 1;
    traffic.same_thread_rate  = 0.4;
    traffic.mispredict_rate   = 0.1;
    traffic.retire_age        = 16;
    traffic.resolve_delay     = 12;
    traffic.flush_second_only = 1;
    icount_random = 1;

    read_status();
    for (int b = 0; b < BANKS; b++) applied_before[b] = status_applied[b];

    // fill the pool before retiring, so retirement never waits for a settled pair
    traffic.fetch_on   = 1;
    traffic.backend_on = 1;
    traffic.retire_on  = 0;
    cycles(60);

    traffic.retire_on         = 1;
    traffic.retire_pairs_only = 1;
    traffic.flush_rate        = 0.0015;
    traffic.flush_floor       = traffic.retire_age + 8;
    full_before = traffic.retire_cycles_full;
    start_ns = $realtime;
    cycles(6);
    answered_before = answered_total;
    cycles(window - 6);
    traffic.retire_on = 0;
    traffic.fetch_on  = 0;
    end_ns = $realtime;
    cycles(6);
    answered_after = answered_total;
    expect_equal("retirement cycles with two retirements", traffic.retire_cycles_full - full_before, window);

    traffic.backend_on = 0;
    quiesce();
    read_status();
    updates = 0;
    for (int b = 0; b < BANKS; b++) begin
      updates += int'(16'(status_applied[b] - applied_before[b]));
      expect_equal($sformatf("bank %0d UPDATES_DROPPED", b), status_dropped[b], 0);
    end
    lookups_rate = real'(answered_after - answered_before) / real'(window);
    updates_rate = real'(updates) / real'(window);
    $display("FIGURE lookups_per_cycle %0.3f", lookups_rate);
    $display("FIGURE updates_per_cycle %0.3f", updates_rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    if (lookups_rate < 4.0) fail($sformatf("lookups per cycle %0.3f below 4.0", lookups_rate));
    if (updates_rate < 4.0) fail($sformatf("updates per cycle %0.3f below 4.0", updates_rate));
    directed_checks += 2;

    traffic.backend_on = 1;
    drain();
    check_status("workload");
  endtask

  // ---- random: mixed traffic, configuration and ring accesses ---------------

  task automatic test_random();
    int banks_used;
    min_checks = 6000;
    icount_random = 1;
    for (int phase = 0; phase < 6; phase++) begin
      for (int b = 0; b < BANKS; b++) begin
        ring_write(bank_node(b), 8'h00, 16'($urandom));
        ring_write(bank_node(b), 8'h01, 16'($urandom % 16));
        ring_write(bank_node(b), 8'h02, 16'($urandom % 8));
        ring_write(bank_node(b), 8'h03, 16'($urandom % 96));
        ring_write(bank_node(b), 8'h04, 16'(4 + $urandom % 24));
      end
      ring_write(3, 8'h00, 16'($urandom % 8));
      for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'($urandom % 5));
      ring_write(0, 8'h01, 16'($urandom));

      // a set aimed at few banks comes with a lower rate, so no bank takes more
      // updates than in the sustained workload
      banks_used = 1 + $urandom % 4;
      random_aim_set(4 + $urandom % 300, banks_used, 1 + $urandom % 4, 1 + $urandom % 128);
      traffic.aim_rate           = real'($urandom % 100) / 100.0;
      traffic.full_rate          = banks_used == 4 && ($urandom % 3) == 0;
      traffic.block_rate         = (0.2 + real'($urandom % 80) / 100.0) * real'(banks_used) / 4.0;
      traffic.both_branches_rate = 0.5 + real'($urandom % 50) / 100.0;
      traffic.use_priority       = $urandom % 2;
      traffic.same_thread_rate   = real'($urandom % 100) / 100.0;
      traffic.mispredict_rate    = real'($urandom % 50) / 100.0;
      traffic.flush_rate         = real'($urandom % 6) / 100.0;
      traffic.flush_second_only  = 0;
      traffic.flush_any_kind     = 1;
      traffic.retire_age         = 12 + $urandom % 30;
      traffic.resolve_delay      = 12;
      traffic.resolve_spread     = $urandom % 10;
      traffic.margin_high        = 40 + $urandom % 200;
      traffic.fetch_on           = 1;
      traffic.backend_on         = 1;

      // ring reads in the middle of the traffic
      for (int i = 0; i < 10; i++) begin
        bit [15:0] value;
        int        node;
        node = $urandom % 8;
        ring_read(node, (node == 3 && $urandom % 2) ? 8'h01 + $urandom % 4 : $urandom % 6, value);
        cycles(5);
      end
      cycles(300);
      if (phase % 2 == 1) check_status($sformatf("phase %0d", phase));
    end
    drain();
    check_status("random");
  endtask

  // ---- core_reset: core reset alone in mid-traffic --------------------------

  task automatic test_core_reset();
    bit [14:0]      trained [$];
    bce_fetch_cycle c;
    core_inputs_t   be;
    bit [15:0]      value;
    bit [3:0]       valid;
    bit [3:0]       high;
    int             tags [$];
    min_checks = 2500;

    probe_config();
    ring_write(0, 8'h01, 16'h5A5A);
    ring_write(3, 8'h00, 16'h0001);
    ring_write(3, 8'h01, 16'h0002);
    settle_config();

    for (int i = 0; i < 16; i++) trained.push_back(make_index(i % 4, (i / 4) % 4, 3 * i, i));
    train(trained, 1, 0);

    for (int round = 0; round < 3; round++) begin
      traffic.aim_set      = trained;
      traffic.aim_rate     = 0.6;
      traffic.full_rate    = 0;
      traffic.block_rate   = 0.9;
      traffic.ignore_ready = 1;
      traffic.fetch_on     = 1;
      traffic.backend_on   = 1;
      icount_random        = 1;
      cycles(200 + $urandom % 50);

      // ring reads go on through the core reset; the last round resets in scan
      // mode, where the synchronizer passes the port straight through
      for (int i = 0; i < 8; i++) tags.push_back(ring_read_start(0, i % 2));
      scan_mode_request  = round == 2;
      core_reset_request = 1;
      cycles(20 + 30 * round);

      // first cycle with fe_ready high: lookups of trained counters, and back-end
      // events naming blocks that no longer exist, with one same-array retirement pair
      c = new();
      c.block_id[0] = 10;
      c.block_id[1] = 11;
      for (int s = 0; s < 4; s++) c.aim(s, s / 2, trained[s], 1, 3'd7, 8'hFF);
      c.thread[1] = 1;
      be = retire_of(20, 22);
      add_resolution(be, 0, 30, 0, 1);
      add_resolution(be, 1, 31, 1, 0);
      be.be_flush_valid  = 1;
      be.be_flush_thread = 2;
      be.be_flush_block  = 7'd40;
      traffic.fetch_on   = 0;
      traffic.backend_on = 0;
      traffic.ignore_ready = 0;
      core_reset_request = 0;
      while (model.in_reset || model.edge_count < 3) @(cycle_done);
      void'(traffic.take_specific_id(10));
      void'(traffic.take_specific_id(11));
      armed_fetch   = c;
      armed_backend = be;
      armed_edge    = -1;
      armed         = 1;
      wait_ready();
      while (armed_edge < 0) @(cycle_done);
      armed = 0;
      scan_mode_request = 0;
      expect_equal("first accepted cycle is the first with fe_ready", armed_edge, ready_edge + 1);
      traffic.expected_violations[2]++;
      traffic.expected_violations[3] += 5;
      foreach (tags[i]) ring_read_wait(tags[i], value);
      tags.delete();

      answer_of(armed_edge, valid, high);
      expect_equal("answers to the first accepted lookups", valid, 4'b1111);
      expect_equal("first accepted lookups see cleared counters", high, 4'b0000);
      cycles(6);
      expect_equal("retirement pair of the first accepted cycle queued", model.retires_queued, 1);
      traffic.backend_on = 1;
      cycles(30);
      check_status($sformatf("after core reset %0d", round));

      // registers kept through the core reset
      ring_read(0, 8'h01, value);
      expect_equal("SCRATCH after core reset", value, 16'h5A5A);
      ring_read(bank_node(2), 8'h00, value);
      expect_equal("VOTE_TABLE after core reset", value, 16'h00AA);
      ring_read(3, 8'h01, value);
      expect_equal("THROTTLE_T0 after core reset", value, 16'h0002);

      // counters cleared: trained counters answer low
      traffic.aim_set    = trained;
      traffic.aim_rate   = 1.0;
      traffic.full_rate  = 1;
      traffic.fetch_on   = 1;
      traffic.backend_on = 1;
      cycles(100);
      drain();
      check_status($sformatf("core reset %0d", round));
      train(trained, 1, 1);
    end

    // A reset of a single cycle is only possible in scan mode, where the
    // synchronizer passes the port through. Low-confidence branches of threads
    // 0 and 1 are counted when it comes, and the first order and throttle out
    // of reset must not see them.
    begin
      int edge_number;
      for (int n = 0; n < 4; n++) begin
        int id;
        id = traffic.take_id(n % 2);
        traffic.hold[id] = 1;
        c = low_block(id, n / 3, make_index(n, 1, 60 + n, 5), make_index(n, 2, 60 + n, 6), 2'b11);
        present(c, edge_number);
      end
      cycles(12);
      $display("core_reset: counts %0d %0d before the one-cycle reset", model.count_reg[0], model.count_reg[1]);
      directed_checks++;
      if (model.count_reg[0] < 2 || model.count_reg[1] == 0) fail("one-cycle reset: too few low-confidence branches");
      scan_mode_request = 1;
      cycles(2);
      core_reset_request = 1;
      cycles(1);
      core_reset_request = 0;

      // scan mode stays until the core is up again, because leaving it while
      // the synchronizer is cleared would stretch the reset
      cycles(8);
      wait_ready();
      scan_mode_request = 0;
      cycles(4);
      check_status("one-cycle reset");
    end

    // Two writes to bank 0 while the core copies its configuration after a
    // reset. Both land in the reset in the first round, and around its
    // release in the second.
    ring_write(1, 8'h03, 16'd100);
    ring_write(1, 8'h00, 16'h003C);
    settle_config();
    vote_probe(4'b0001, "core reset writes: margin threshold 100 and vote table 3C");
    for (int round = 0; round < 2; round++) begin
      bit [3:0] expected;
      expected = (round == 0) ? 4'b0111 : 4'b0001;
      core_reset_request = 1;
      cycles(10);
      ring_write(1, 8'h03, (round == 0) ? 16'd32 : 16'd100);
      ring_write(1, 8'h00, (round == 0) ? 16'h00F0 : 16'h003C);
      cycles((round == 0) ? 80 : 20);
      core_reset_request = 0;
      wait_ready();
      if (round == 0) vote_probe(expected, "core reset writes: first lookups see the writes made in the reset");
      settle_config();
      vote_probe(expected, $sformatf("core reset writes round %0d: last written values", round));
      drain();
    end
    check_status("core reset writes");
  endtask

  // ---- ring_reset: ring reset alone in mid-traffic --------------------------

  task automatic test_ring_reset();
    bit [14:0] trained [$];
    bit [15:0] value;
    int        tags [$];
    min_checks = 2500;

    for (int i = 0; i < 32; i++) trained.push_back(make_index(i % 4, (i / 4) % 4, 5 * i, i % 16));
    train(trained, 1, 2);

    for (int round = 0; round < 2; round++) begin
      probe_config();
      ring_write(3, 8'h00, 16'h0000);
      for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'(t + 1));
      ring_write(0, 8'h01, 16'hC3C3);
      settle_config();

      traffic.aim_set      = trained;
      traffic.aim_rate     = 0.7;
      traffic.full_rate    = 0;
      traffic.block_rate   = 0.8;
      traffic.use_priority = 1;
      traffic.fetch_on     = 1;
      traffic.backend_on   = 1;
      icount_random        = 1;
      cycles(150);

      // words sent while the ring is in reset must be ignored; the second round
      // resets in scan mode
      scan_mode_request  = round == 1;
      ring_reset_request = 1;
      for (int i = 0; i < 4; i++) ring_write(bank_node(i), 8'h00, 16'h0011);
      repeat (6 + 4 * round) @(ring_done);
      ring_words.delete();
      ring_tags.delete();

      // the first accepted ring word is sampled at the fifth edge after
      // release; a status read in it passes u_bank0 before any transfer ends
      armed_ring_words.push_back(command(1, 0, 8'h12));
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(16'h0000);
      armed_ring_tags.push_back(next_tag);
      tags.push_back(next_tag++);
      armed_ring_words.push_back(command(0, 0, 8'h00));
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(16'h0000);
      armed_ring_tags.push_back(next_tag);
      tags.push_back(next_tag++);
      armed_ring_words.push_back(command(5, 1, 8'h01));
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(16'h0003);
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(command(5, 0, 8'h01));
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(16'h0000);
      armed_ring_tags.push_back(next_tag);
      tags.push_back(next_tag++);
      armed_ring_words.push_back(command(1, 0, 8'h00));
      armed_ring_tags.push_back(-1);
      armed_ring_words.push_back(16'h0000);
      armed_ring_tags.push_back(next_tag);
      tags.push_back(next_tag++);
      ring_reset_request = 0;
      while (armed_ring_words.size() > 0) @(ring_done);
      scan_mode_request = 0;
      ring_read_wait(tags[0], value);
      expect_equal("UPDATES_APPLIED before the first transfer after ring reset", value, 16'h0000);
      ring_read_wait(tags[1], value);
      expect_equal("IDENT in the first accepted ring cycles", value, 16'hBCE1);
      ring_read_wait(tags[2], value);
      expect_equal("CTR_THRESHOLD written in the first ring cycles", value, 16'h0003);
      ring_read_wait(tags[3], value);
      expect_equal("VOTE_TABLE default after ring reset", value, 16'h00E8);
      tags.delete();
      expect_equal("fe_ready through the ring reset", ready_state, 1);

      // traffic goes on, and the core moves to the defaults
      cycles(300);
      ring_read(0, 8'h01, value);
      expect_equal("SCRATCH default after ring reset", value, 16'h0000);
      ring_read(3, 8'h00, value);
      expect_equal("PRIO_SHIFT default after ring reset", value, 16'h0003);
      ring_read(3, 8'h02, value);
      expect_equal("THROTTLE_T1 default after ring reset", value, 16'h0000);
      drain();
      check_status($sformatf("ring reset %0d", round));
    end

    // Core and ring reset together, the core released first. The tracker's
    // copy still holds PRIO_SHIFT 0, but until the first transfer the order
    // must use the reset shift of 3. The icounts tie in pairs under shift 3
    // and differ under shift 0, so every cycle tells the two apart.
    begin
      bit [7:0] expected;
      bit [7:0] other;
      int       held_cycles;
      int       order_misses;
      int       unseparated;
      int       ready_high;

      quiesce();
      ring_write(3, 8'h00, 16'h0000);
      settle_config();
      icount_random       = 0;
      icount_value        = {8'd8, 8'd15, 8'd0, 8'd7};
      icount_before_ready = 1;
      cycles(20);

      // The core reset is held 12 ring cycles, because the ring reset can
      // start one capture of the held word by clearing the request, and that
      // capture must land while the core is still in reset.
      core_reset_request = 1;
      ring_reset_request = 1;
      repeat (12) @(ring_done);
      core_reset_request = 0;
      while (model.in_reset) @(cycle_done);

      // ring held in reset for 320 cycles, well past the table clear
      held_cycles  = 0;
      order_misses = 0;
      unseparated  = 0;
      ready_high   = 0;
      for (int i = 0; i < 320; i++) begin
        @(posedge clk);
        #(period_ns / 4.0);
        if (model.order_from_reset || model.order_icount != icount_value) continue;
        held_cycles++;
        expected = priority_order(TRACKER_DEFAULTS, model.order_icount, model.order_count, model.order_pointer);
        other    = priority_order(64'd0, model.order_icount, model.order_count, model.order_pointer);
        if (other == expected) unseparated++;
        if (fe_prio_order !== expected) order_misses++;
        if (fe_ready !== 1'b0) ready_high++;
      end
      $display("ring_reset: %0d cycles out of core reset with the ring held", held_cycles);
      directed_checks++;
      if (held_cycles < 300) fail($sformatf("only %0d cycles out of core reset with the ring held", held_cycles));
      expect_equal("ring held: cycles where shifts 0 and 3 give one order", unseparated, 0);
      expect_equal("ring held: cycles not ordered with PRIO_SHIFT 3", order_misses, 0);
      expect_equal("ring held: cycles with fe_ready high", ready_high, 0);

      ring_reset_request = 0;
      wait_ready();
      icount_before_ready = 0;
      settle_config();
      ring_read(3, 8'h00, value);
      expect_equal("PRIO_SHIFT after the joint reset", value, 16'h0003);

      // a new write reaches the order again
      ring_write(3, 8'h00, 16'h0000);
      settle_config();
      order_misses = 0;
      for (int i = 0; i < 50; i++) begin
        @(posedge clk);
        #(period_ns / 4.0);
        expected = priority_order(64'd0, model.order_icount, model.order_count, model.order_pointer);
        if (fe_prio_order !== expected) order_misses++;
      end
      expect_equal("cycles not ordered with PRIO_SHIFT 0 after the joint reset", order_misses, 0);
      icount_random = 1;
      check_status("joint reset");
    end
  endtask

  // ---- flush: DR-01, DR-02, DR-04, DR-11, DR-15, DR-16 ----------------------

  task automatic test_flush();
    bit [14:0] probes [$];
    min_checks = 5000;
    probe_config();
    for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'h0001);
    settle_config();
    for (int i = 0; i < 16; i++) probes.push_back(make_index(i % 4, i / 4, 7 + 9 * i, (3 * i) % 16));
    train(probes, 1, 0);

    traffic.mispredict_rate = 0.0;
    flush_number_wrap(probes);
    flush_kinds(probes);
    flush_after_lookup();
    flush_first_branch();
    flush_interleaved();
    flush_second_block(probes, 0);
    flush_second_block(probes, 1);
    flush_every_block(probes);
    block_id_sweeps();

    // random traffic with frequent flushes
    traffic.aim_set            = probes;
    traffic.aim_rate           = 0.5;
    traffic.full_rate          = 0;
    traffic.block_rate         = 0.9;
    traffic.both_branches_rate = 0.8;
    traffic.use_priority       = 0;
    traffic.flush_rate         = 0.08;
    traffic.flush_any_kind     = 1;
    traffic.mispredict_rate    = 0.3;
    traffic.fetch_on           = 1;
    traffic.backend_on         = 1;
    cycles(2000);
    drain();
    check_status("flush");
  endtask

  // Thread 0 keeps block 60 while the blocks after block 61 are squashed and
  // fetched again 70 times. Unless every flush sets the thread's allocation
  // counter back, the counter then runs 142 past block 60, and a flush of a
  // new block would take block 60 for a younger one. The refetched blocks
  // answer high, so only blocks 60 and 64 are counted.
  task automatic flush_number_wrap(bit [14:0] probes [$]);
    bit [14:0]      kept [2];
    int             held [3];
    int             edge_number;
    int             edge_flush;
    bit [3:0]       valid;
    bit [3:0]       high;
    bce_fetch_cycle c;
    core_inputs_t   be;
    held = '{60, 61, 64};
    ring_write(3, 8'h01, 16'h0002);
    settle_config();
    kept[0] = make_index(2, 1, 111, 3);
    kept[1] = make_index(3, 2, 111, 4);
    for (int id = 60; id <= 61; id++) begin
      if (!traffic.take_specific_id(id)) fail($sformatf("number wrap: block %0d in use", id));
      traffic.hold[id] = 1;
    end
    c = low_block(60, 0, kept[0], kept[1], 2'b11);
    add_block(c, 1, 61, 0, make_index(0, 3, 112, 5), make_index(1, 3, 112, 6), 2'b11, 0, 0);
    present(c, edge_number);
    wait_edge(edge_number + 12);

    // refetch of blocks 62 and 63, squashed by a flush of block 61
    for (int round = 0; round < 70; round++) begin
      void'(traffic.take_specific_id(62));
      void'(traffic.take_specific_id(63));
      c = low_block(62, 0, probes[round % 16], 0, 2'b01);
      add_block(c, 1, 63, 0, probes[(round + 1) % 16], 0, 2'b01, 0, 0);
      present(c, edge_number);
      wait_edge(edge_number + 7);
      send(flush_of(0, 61, 0, 1'(round)), edge_flush);
      wait_edge(edge_flush + 3);
    end

    // a new block flushed at its own branch 0
    if (!traffic.take_specific_id(64)) fail("number wrap: block 64 in use");
    traffic.hold[64] = 1;
    c = low_block(64, 0, make_index(0, 2, 115, 7), make_index(1, 2, 115, 8), 2'b11);
    present(c, edge_number);
    wait_edge(edge_number + 12);
    expect_equal("number wrap: low-confidence branches of blocks 60 and 64", model.count_reg[0], 4);
    send(flush_of(0, 64, 0, 1), edge_flush);
    wait_edge(edge_flush + 6);
    expect_equal("number wrap: block 60 kept after the flush of block 64", model.block_valid[60], 1);
    expect_equal("number wrap: throttle of thread 0 from block 60", fe_throttle[0], 1);
    expect_equal("number wrap: thread 0 ranks last", fe_prio_order[7:6], 0);
    read_status_settled();
    expect_equal("number wrap: LOWCONF_T0 holds block 60", status_lowconf[0], 2);

    // retirement in fetch order trains both branches of block 60
    be = '0;
    add_resolution(be, 0, 60, 0, 0);
    add_resolution(be, 1, 60, 1, 0);
    send(be, edge_number);
    send(retire_of(60, 61), edge_number);
    send(retire_of(64, -1), edge_number);
    foreach (held[i]) begin
      traffic.hold[held[i]] = 0;
      traffic.release_id(held[i]);
    end
    cycles(8);
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    c.aim(0, 1, kept[0], 1, 0, 0);
    c.aim(1, 1, kept[1], 1, 0, 0);
    traffic.release_id(c.block_id[1]);
    present(c, edge_number);
    answer_of(edge_number, valid, high);
    expect_equal("number wrap: block 60 trained at its retirement", high[1:0], 2'b11);
    ring_write(3, 8'h01, 16'h0001);
    settle_config();
    drain();
  endtask

  // Lookups of the flushed thread in the first cycle that rule 4 allows, aimed
  // through the repaired history at trained counters with a TAGE strength of 7
  task automatic repair_probe(int thread, bit [14:0] probes [$], int edge_flush, string what, output int edge_number);
    bce_fetch_cycle c;
    wait_edge(edge_flush + 3);
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    for (int s = 0; s < 4; s++) c.aim(s, thread, probes[s], 1'($urandom), 3'd7, 8'd0);
    c.thread[1] = thread;
    present(c, edge_number);
    expect_equal({what, ": probe in the first cycle after the repair"}, edge_number, edge_flush + 4);
  endtask

  task automatic counter_probe(bit [14:0] first, bit [14:0] second, bit [1:0] expected, string what);
    bce_fetch_cycle c;
    int             edge_number;
    bit [3:0]       valid;
    bit [3:0]       high;
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    c.aim(0, 2, first, 1, 3'd7, 8'd0);
    c.aim(1, 2, second, 1, 3'd7, 8'd0);
    c.thread[0] = 2;
    traffic.release_id(c.block_id[1]);
    present(c, edge_number);
    answer_of(edge_number, valid, high);
    expect_equal({what, ": counters after the retirement"}, high[1:0], expected);
  endtask

  // Flushes that no branch caused (kinds 1 to 3), and a branch flush after a
  // mispredicted branch 0. The vote needs both the counter and the TAGE
  // strength, so tracked lookups with strength 0 answer low and probes with
  // strength 7 show whether their counter is above zero.
  task automatic flush_kinds(bit [14:0] probes [$]);
    bit [14:0]      trained [$];
    int             edge_number;
    int             edge_flush;
    int             edge_probe;
    bit [3:0]       valid;
    bit [3:0]       high;
    bce_fetch_cycle c;
    write_banks(8'h00, 16'h0088);
    ring_write(3, 8'h01, 16'h0004);
    settle_config();
    for (int i = 0; i < 14; i++) trained.push_back(make_index(i % 4, 2 + i % 2, 100 + i, i));
    train(trained, 1, 1);

    // kind 1 at slot 0 of block 20, with five low-confidence branches in blocks 20 to 23
    for (int id = 20; id <= 23; id++) begin
      if (!traffic.take_specific_id(id)) fail($sformatf("kind 1 slot 0: block %0d in use", id));
      traffic.hold[id] = 1;
    end
    c = low_block(20, 0, trained[0], make_index(0, 0, 120, 1), 2'b11);
    add_block(c, 1, 21, 0, make_index(1, 0, 120, 2), 0, 2'b01, 0, 0);
    present(c, edge_number);
    c = low_block(22, 0, make_index(2, 0, 120, 3), 0, 2'b01);
    add_block(c, 1, 23, 0, make_index(3, 0, 120, 4), 0, 2'b01, 0, 0);
    present(c, edge_number);
    wait_edge(edge_number + 12);
    expect_equal("kind 1 slot 0: low-confidence branches of thread 0", model.count_reg[0], 5);
    expect_equal("kind 1 slot 0: throttle before the squash", fe_throttle[0], 1);
    send(squash_of(0, 20, 0, 1), edge_flush);
    repair_probe(0, probes, edge_flush, "kind 1 slot 0", edge_probe);
    wait_edge(edge_flush + 6);
    expect_equal("kind 1 slot 0: count of thread 0 after the squash", model.count_reg[0], 0);
    expect_equal("kind 1 slot 0: throttle released", fe_throttle[0], 0);
    expect_equal("kind 1 slot 0: block 20 squashed", model.block_valid[20], 0);
    answer_of(edge_probe, valid, high);
    expect_equal("kind 1 slot 0: history back at the checkpoint of block 20", high, 4'b1111);
    send(retire_of(20, -1), edge_number);
    cycles(8);
    counter_probe(trained[0], make_index(0, 0, 120, 1), 2'b01, "kind 1 slot 0");
    for (int id = 20; id <= 23; id++) begin
      traffic.hold[id] = 0;
      traffic.release_id(id);
    end
    ring_write(3, 8'h01, 16'h0001);
    settle_config();
    drain();

    // thread, kind, slot, branch 0 mispredicted before the flush, branches
    flush_kind_case(1, 1, 1, 0, 2'b11, trained[2], trained[3], probes);
    flush_kind_case(2, 1, 1, 1, 2'b11, trained[4], trained[5], probes);
    flush_kind_case(3, 2, 0, 1, 2'b11, trained[6], trained[7], probes);
    flush_kind_case(1, 3, 1, 0, 2'b11, trained[8], trained[9], probes);
    flush_kind_case(2, 0, 1, 1, 2'b11, trained[10], trained[11], probes);
    flush_kind_case(3, 2, 1, 0, 2'b10, trained[12], trained[13], probes);
    write_banks(8'h00, 16'h00AA);
    settle_config();
  endtask

  // One flush of a block followed by a younger block of its thread. Every
  // branch starts on a counter of 1, so a reset at retirement shows as low.
  task automatic flush_kind_case(int thread, int kind, int slot, bit mispredict_first, bit [1:0] branches,
                                 bit [14:0] first, bit [14:0] second, bit [14:0] probes [$]);
    string          what;
    int             flushed;
    int             younger;
    int             edge_number;
    int             edge_flush;
    int             edge_probe;
    int             expected_count;
    bit [3:0]       valid;
    bit [3:0]       high;
    bce_fetch_cycle c;
    core_inputs_t   be;
    what = $sformatf("kind %0d slot %0d", kind, slot);
    if (mispredict_first) what = {what, " after a mispredicted branch 0"};
    if (branches != 2'b11) what = {what, " with branch 1 alone"};
    flushed = traffic.take_id(0);
    younger = traffic.take_id(1);
    traffic.hold[flushed] = 1;
    traffic.hold[younger] = 1;
    c = new();
    c.block_id[0] = flushed;
    c.block_id[1] = younger;
    if (branches[0]) c.aim(0, thread, first, 1'($urandom), 3'd0, 8'd0);
    if (branches[1]) c.aim(1, thread, second, 1'($urandom), 3'd0, 8'd0);
    c.aim(2, thread, make_index(thread, 1, 121, 4 * kind + slot), 1'($urandom), 3'd0, 8'd0);
    c.thread[0] = thread;
    c.thread[1] = thread;
    present(c, edge_number);
    wait_edge(edge_number + 12);
    if (mispredict_first) begin
      be = '0;
      add_resolution(be, 0, flushed, 0, 1);
      send(be, edge_number);
    end
    if (kind == 0) send(flush_of(thread, flushed, slot, 1'($urandom)), edge_flush);
    else send(squash_of(thread, flushed, slot, kind), edge_flush);
    repair_probe(thread, probes, edge_flush, what, edge_probe);

    // branch 0 stays counted unless it was mispredicted before, and branch 1
    // only for kinds 2 and 3
    wait_edge(edge_flush + 6);
    expected_count = int'(branches[0] && !mispredict_first) + int'(branches[1] && kind >= 2);
    expect_equal({what, ": count after the flush"}, model.count_reg[thread], expected_count);
    expect_equal({what, ": throttle after the flush"}, fe_throttle[thread], expected_count != 0);
    expect_equal({what, ": younger block squashed"}, model.block_valid[younger], 0);
    answer_of(edge_probe, valid, high);
    expect_equal({what, ": history repaired with the kept branches"}, high, 4'b1111);

    be = '0;
    if (branches[0] && !mispredict_first) add_resolution(be, 0, flushed, 0, 0);
    if (branches[1] && kind >= 2) add_resolution(be, 1, flushed, 1, 0);
    if (be.be_res_valid != 4'd0) send(be, edge_number);
    send(retire_of(flushed, -1), edge_number);
    traffic.hold[flushed] = 0;
    traffic.hold[younger] = 0;
    traffic.release_id(flushed);
    traffic.release_id(younger);
    cycles(8);
    counter_probe(first, second, {!(branches[1] && kind == 0), !(branches[0] && mispredict_first)}, what);
    drain();
  endtask

  // DR-01: the flush arrives 1 to 10 cycles after a wrong-path lookup of its thread
  task automatic flush_after_lookup();
    for (int d = 1; d <= 10; d++) begin
      int             thread;
      int             other;
      int             first;
      int             wrong;
      int             control;
      int             edge_first;
      int             edge_wrong;
      int             edge_flush;
      bce_fetch_cycle c;
      thread = d % 4;
      other  = (d + 1) % 4;
      first   = traffic.take_id(0);
      wrong   = traffic.take_id(0);
      control = traffic.take_id(1);
      traffic.hold[first]   = 1;
      traffic.hold[wrong]   = 1;
      traffic.hold[control] = 1;

      c = low_block(first, thread, make_index(0, 1, 100 + d, 2), make_index(1, 2, 100 + d, 3), 2'b11);
      present(c, edge_first);
      wait_edge(edge_first + 21 - d);
      c = low_block(wrong, thread, make_index(2, 0, 50 + d, 4), make_index(3, 3, 50 + d, 5), 2'b11);
      add_block(c, 1, control, other, make_index(1, 1, 60 + d, 6), make_index(2, 2, 60 + d, 7), 2'b11, 0, 0);
      present(c, edge_wrong);
      wait_edge(edge_first + 21);
      send(flush_of(thread, first, 1, 1), edge_flush);
      expect_equal($sformatf("DR-01 flush %0d cycles after the lookup", d), edge_flush - edge_wrong, d);
      cycles(14);

      // the wrong-path block must not be counted
      read_status_settled();
      expect_equal($sformatf("DR-01 d=%0d LOWCONF of the flushed thread", d), status_lowconf[thread],
                   model.count_reg[thread]);
      expect_equal($sformatf("DR-01 d=%0d LOWCONF of the flushed thread by hand", d), status_lowconf[thread], 1);
      expect_equal($sformatf("DR-01 d=%0d LOWCONF of the other thread", d), status_lowconf[other], 2);
      traffic.hold[wrong] = 0;
      if (traffic.state[wrong] == ID_TAKEN) traffic.release_id(wrong);
      drain();
    end
  endtask

  // DR-02: flush of branch 0 with a low-confidence branch 1, then retirement
  task automatic flush_first_branch();
    bit [14:0]      trained [$];
    bit [14:0]      fresh;
    int             id;
    int             edge_number;
    bce_fetch_cycle c;
    core_inputs_t   be;
    trained.push_back(make_index(2, 3, 77, 9));
    train(trained, 2, 2);
    fresh = make_index(1, 0, 78, 9);
    id = 40;
    void'(traffic.take_specific_id(id));
    traffic.hold[id] = 1;
    c = new();
    c.block_id[0] = id;
    c.block_id[1] = id + 1;
    c.aim(0, 2, trained[0], 1, 0, 0);
    c.aim(1, 2, fresh, 0, 0, 0);
    present(c, edge_number);
    cycles(12);
    expect_equal("DR-02 branch 0 answered high", model.low[id], 2'b10);
    send(flush_of(2, id, 0, 0), edge_number);
    cycles(4);
    expect_equal("DR-02 count of thread 2 after the flush", model.count_reg[2], 0);
    send(retire_of(id, -1), edge_number);
    traffic.hold[id] = 0;
    traffic.release_id(id);
    cycles(8);
    expect_equal("DR-02 branch 0 counter reset", model.counter_table[trained[0]], 0);
    expect_equal("DR-02 branch 1 counter untouched", model.counter_table[fresh], 0);

    // probe both counters: both must answer low
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    c.aim(0, 3, trained[0], 1, 0, 0);
    c.aim(1, 3, fresh, 1, 0, 0);
    c.aim(2, 3, trained[0], 1, 0, 0);
    c.aim(3, 3, fresh, 1, 0, 0);
    c.thread[1] = 3;
    present(c, edge_number);
    cycles(8);
    drain();
  endtask

  // DR-04: four threads interleaved, thread 1 flushes at block 41
  task automatic flush_interleaved();
    int             layout [10][2];
    int             edge_number;
    bce_fetch_cycle c;
    // block and thread, two blocks per cycle
    layout = '{'{38, 1}, '{39, 1}, '{40, 0}, '{41, 1}, '{42, 0}, '{43, 0}, '{44, 1}, '{45, 1}, '{46, 2}, '{47, 3}};
    for (int i = 0; i < 10; i++) begin
      void'(traffic.take_specific_id(layout[i][0]));
      traffic.hold[layout[i][0]] = 1;
    end
    for (int i = 0; i < 10; i += 2) begin
      c = low_block(layout[i][0], layout[i][1], make_index(i % 4, 0, 20 + i, 1), make_index(i % 4, 1, 20 + i, 2),
                    2'b11);
      add_block(c, 1, layout[i + 1][0], layout[i + 1][1], make_index(i % 4, 2, 20 + i, 3),
                make_index(i % 4, 3, 20 + i, 4), 2'b11, 0, 0);
      present(c, edge_number);
    end
    wait_edge(edge_number + 12);
    read_status_settled();
    expect_equal("DR-04 LOWCONF_T1 before the flush", status_lowconf[1], 10);
    send(flush_of(1, 41, 1, 0), edge_number);
    cycles(14);
    read_status_settled();
    expect_equal("DR-04 LOWCONF_T0 kept", status_lowconf[0], 6);
    expect_equal("DR-04 LOWCONF_T1 after squash of 44 and 45", status_lowconf[1], 5);
    expect_equal("DR-04 LOWCONF_T2 kept", status_lowconf[2], 2);
    expect_equal("DR-04 LOWCONF_T3 kept", status_lowconf[3], 2);
    expect_equal("DR-04 block 44 squashed", model.block_valid[44], 0);
    expect_equal("DR-04 block 42 kept", model.block_valid[42], 1);
    expect_equal("DR-04 block 39 kept", model.block_valid[39], 1);
    for (int i = 0; i < 10; i++) begin
      if (traffic.state[layout[i][0]] == ID_TAKEN) traffic.release_id(layout[i][0]);
    end
    drain();
  endtask

  // DR-11: flush in the second block of a cycle, then lookups aimed through the repaired history
  task automatic flush_second_block(bit [14:0] probes [$], int slot);
    int             edge_number;
    int             edge_flush;
    bce_fetch_cycle c;
    void'(traffic.take_specific_id(20));
    void'(traffic.take_specific_id(21));
    traffic.hold[20] = 1;
    traffic.hold[21] = 1;
    c = new();
    c.block_id[0] = 20;
    c.block_id[1] = 21;
    c.aim(0, 1, make_index(3, 1, 90, 1), 1, 0, 0);
    c.aim(1, 1, make_index(3, 2, 90, 1), 1, 0, 0);
    c.aim(2, 1, make_index(0, 1, 91, 1), 0, 0, 0);
    c.aim(3, 1, make_index(0, 2, 91, 1), 1, 0, 0);
    c.thread[1] = 1;
    present(c, edge_number);
    wait_edge(edge_number + 12);
    send(flush_of(1, 21, slot, 1), edge_flush);
    wait_edge(edge_flush + 3);
    for (int i = 0; i < 4; i++) begin
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      for (int s = 0; s < 4; s++) c.aim(s, 1, probes[4 * i + s], 1, 0, 0);
      c.thread[1] = 1;
      present(c, edge_number);
      if (i == 0) expect_equal("DR-11 probe right after the repair", edge_number, edge_flush + 4);
    end
    cycles(8);
    for (int s = 0; s < 4; s++) begin
      expect_equal($sformatf("DR-11 slot %0d probe answered high", s), model.counter_table[probes[12 + s]] != 0, 1);
    end
    traffic.hold[20] = 0;
    traffic.hold[21] = 0;
    drain();
  endtask

  // DR-11 on every block id: a flush of branch 1, twice with opposite branch-0
  // directions. Each thread repeats lookup, flush 12 cycles later and the next
  // lookup 4 cycles after that, aimed through the repaired history at a trained
  // counter, so a wrong repair answers low.
  task automatic flush_every_block(bit [14:0] probes [$]);
    int steps;
    int last_cycle;
    int probe_edge [$];
    int probe_slot [$];
    steps      = 2 * BLOCKS / THREADS;
    last_cycle = 16 * steps + 4 * THREADS;
    traffic.fetch_on        = 0;
    traffic.backend_on      = 1;
    traffic.retire_on       = 1;
    traffic.flush_rate      = 0.0;
    traffic.mispredict_rate = 0.0;
    traffic.retire_age      = 16;

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      bce_fetch_cycle c;
      core_inputs_t   be;
      bit             fetch;
      bit             flush;
      fetch = 0;
      flush = 0;

      for (int t = 0; t < THREADS; t++) begin
        int step;
        int target;
        int id;
        int position;
        bit direction;

        // lookup of the next target, or a last probe
        if (cycle >= 4 * t && (cycle - 4 * t) % 16 == 0) begin
          step     = (cycle - 4 * t) / 16;
          target   = THREADS * step + t;
          position = step % 2;
          c = new();
          if (step < steps) begin
            id = target % BLOCKS;
            if (!traffic.take_specific_id(id)) fail($sformatf("DR-11 block %0d still in use", id));
          end else begin
            id = traffic.take_id(position);
          end
          direction = 1'(id / THREADS + target / BLOCKS);
          c.block_id[position]     = id;
          c.block_id[1 - position] = id ^ 1;
          c.aim(2 * position, t, probes[target % probes.size()], direction, 0, 0);
          if (step < steps) c.aim(2 * position + 1, t, make_index(t, 1, 127, target % 16), 1'($urandom), 0, 0);
          if (step > 0) begin
            probe_edge.push_back(model.edge_count + 1);
            probe_slot.push_back(2 * position);
          end
          fetch = 1;
        end

        // flush of the target looked up 12 cycles ago
        if (cycle >= 4 * t + 12 && (cycle - 4 * t - 12) % 16 == 0) begin
          step   = (cycle - 4 * t - 12) / 16;
          target = THREADS * step + t;
          if (step < steps) begin
            be    = flush_of(t, target % BLOCKS, 1, 1'($urandom));
            flush = 1;
          end
        end
      end

      if (fetch) traffic.fetch_queue.push_back(c);
      if (flush) traffic.backend_queue.push_back(be);
      @(cycle_done);

      // answers of the lookups through a repaired history
      while (probe_edge.size() > 0 && probe_edge[0] + 6 < model.edge_count) begin
        bit [7:0] word;
        word = answers.exists(probe_edge[0] + 6) ? answers[probe_edge[0] + 6] : 8'd0;
        expect_equal($sformatf("DR-11 lookup at edge %0d after a repair answered high", probe_edge[0]),
                     {word[4 + probe_slot[0]], word[probe_slot[0]]}, 2'b11);
        void'(probe_edge.pop_front());
        void'(probe_slot.pop_front());
      end
    end
    drain();
  endtask

  // ---- train: DR-03, DR-08 --------------------------------------------------

  task automatic test_train();
    bit [14:0]      first;
    bit [14:0]      second;
    bit [14:0]      pair [$];
    int             id;
    int             edge_number;
    bce_fetch_cycle c;
    core_inputs_t   be;
    bit [15:0]      value;
    bit [3:0]       valid;
    bit [3:0]       high;
    min_checks = 5000;
    probe_config();

    // DR-03: a mispredicted resolution must reset at retirement
    first  = make_index(1, 2, 33, 5);
    second = make_index(2, 1, 34, 6);
    pair.push_back(first);
    train(pair, 5, 0);
    pair.delete();
    pair.push_back(second);
    train(pair, 2, 0);
    expect_equal("DR-03 counter trained to 5", model.counter_table[first], 5);
    id = traffic.take_id(0);
    traffic.hold[id] = 1;
    c = new();
    c.block_id[0] = id;
    c.block_id[1] = id ^ 1;
    c.aim(0, 2, first, 1, 0, 0);
    c.aim(1, 2, second, 0, 0, 0);
    present(c, edge_number);
    wait_edge(edge_number + 12);
    be = '0;
    add_resolution(be, 0, id, 0, 1);
    add_resolution(be, 1, id, 1, 0);
    send(be, edge_number);
    cycles(5);
    be = '0;
    add_resolution(be, 2, id, 0, 0);
    send(be, edge_number);
    send(retire_of(id, -1), edge_number);
    traffic.hold[id] = 0;
    traffic.release_id(id);
    cycles(8);
    expect_equal("DR-03 mispredicted branch reset", model.counter_table[first], 0);
    expect_equal("DR-03 correct branch incremented", model.counter_table[second], 3);
    for (int threshold = 2; threshold <= 4; threshold++) begin
      ring_write(bank_node(2), 8'h01, 16'(threshold));
      settle_config();
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      for (int s = 0; s < 4; s++) c.aim(s, 3, (s % 2) ? second : first, 1, 0, 0);
      c.thread[1] = 3;
      present(c, edge_number);
      cycles(8);
    end
    ring_write(bank_node(2), 8'h01, 16'h0001);
    drain();

    // saturation at 15, once through a filling entry and once through a valid one
    first = make_index(3, 2, 44, 13);
    pair.delete();
    pair.push_back(first);
    train(pair, 14 - model.counter_table[first], 1);
    expect_equal("saturation: counter trained to 14", model.counter_table[first], 14);
    ring_write(bank_node(3), 8'h01, 16'h000F);
    settle_config();
    cycles(100);
    for (int burst = 0; burst < 2; burst++) begin
      int even;
      int odd;
      even = traffic.take_id(0);
      odd  = traffic.take_id(1);
      traffic.hold[even] = 1;
      traffic.hold[odd]  = 1;
      c = new();
      c.block_id[0] = even;
      c.block_id[1] = odd;
      for (int s = 0; s < 4; s++) c.aim(s, 2, first, 1, 0, 0);
      c.thread[1] = 2;
      present(c, edge_number);
      wait_edge(edge_number + 12);
      be = '0;
      add_resolution(be, 0, even, 0, 0);
      add_resolution(be, 1, even, 1, 0);
      add_resolution(be, 2, odd, 0, 0);
      add_resolution(be, 3, odd, 1, 0);
      send(be, edge_number);
      send(retire_of(even, odd), edge_number);
      traffic.hold[even] = 0;
      traffic.hold[odd]  = 0;
      traffic.release_id(even);
      traffic.release_id(odd);
      cycles(8);
      expect_equal("saturation: counter held at 15", model.counter_table[first], 15);
      for (int i = 0; i < 3; i++) begin
        c = new();
        c.block_id[0] = traffic.take_id(0);
        c.block_id[1] = traffic.take_id(1);
        c.aim(0, 3, first, 1, 0, 0);
        c.thread[1] = 3;
        traffic.release_id(c.block_id[1]);
        present(c, edge_number);
        answer_of(edge_number, valid, high);
        expect_equal("saturation: counter at a threshold of 15", high[0], 1);
      end
    end
    ring_write(bank_node(3), 8'h01, 16'h0001);
    settle_config();
    drain();

    // DR-08: one row through fill, merge, eviction and refill
    for (int phase = 0; phase < 6; phase++) begin
      int        row;
      bit [15:0] idle;
      row  = 40 + phase;
      idle = (phase % 3 == 0) ? 16'd2 : ((phase % 3 == 1) ? 16'd0 : 16'd40);
      $display("train: DR-08 phase %0d from edge %0d, row %0d, WB_IDLE %0d", phase, model.edge_count, row, idle);
      ring_write(bank_node(2), 8'h04, idle);
      ring_write(bank_node(2), 8'h01, 16'(1 + phase % 4));
      settle_config();
      traffic.aim_set.delete();
      for (int n = 0; n < 16; n++) traffic.aim_set.push_back(make_index(2, 1, row, n));
      // Other rows of the array keep its read port busy and take buffer entries.
      // The bank sees about one update per cycle, as in the sustained workload,
      // so a buffer that keeps up there drops nothing here.
      for (int r = 0; r < 4 + 2 * phase; r++) traffic.aim_set.push_back(make_index(2, 1 + (r % 2), 70 + r, r % 16));
      traffic.aim_rate        = 1.0;
      traffic.full_rate       = 0;
      traffic.block_rate      = 0.3;
      traffic.both_branches_rate = 0.8;
      traffic.use_priority    = 0;
      traffic.mispredict_rate = 0.35;
      traffic.retire_age      = 12;
      traffic.flush_rate      = 0.0;
      traffic.fetch_on        = 1;
      traffic.backend_on      = 1;
      cycles(500);
      drain();
    end
    ring_write(bank_node(2), 8'h04, 16'h0010);
    ring_write(bank_node(2), 8'h01, 16'h0001);
    settle_config();

    // random training traffic on a small set, thresholds moved under traffic
    random_aim_set(48, 4, 4, 8);
    traffic.aim_rate        = 0.9;
    traffic.full_rate       = 0;
    traffic.block_rate      = 0.9;
    traffic.mispredict_rate = 0.25;
    traffic.fetch_on        = 1;
    traffic.backend_on      = 1;
    for (int i = 0; i < 6; i++) begin
      write_banks(8'h01, 16'(1 + $urandom % 6));
      cycles(300);
    end
    drain();
    check_status("train");
  endtask

  // ---- retire: DR-05 --------------------------------------------------------

  task automatic test_retire();
    int             edge_number;
    int             even_first;
    int             even_second;
    int             full_before;
    int             window;
    bit [15:0]      applied_before [BANKS];
    int             updates;
    bce_fetch_cycle c;
    bit [14:0]      fresh [$];
    int             fresh_before [$];
    min_checks = 4000;
    probe_config();
    read_status();
    for (int b = 0; b < BANKS; b++) applied_before[b] = status_applied[b];

    // sustained two retirements per cycle with flushes of either branch
    random_aim_set(256, 4, 4, 128);
    traffic.aim_rate          = 0.5;
    traffic.full_rate         = 1;
    traffic.use_priority      = 1;
    traffic.mispredict_rate   = 0.2;
    traffic.retire_age        = 16;
    traffic.fetch_on          = 1;
    traffic.backend_on        = 1;
    traffic.retire_on         = 0;
    cycles(50);
    traffic.retire_on         = 1;
    traffic.retire_pairs_only = 1;
    traffic.flush_rate        = 0.01;
    full_before = traffic.retire_cycles_full;
    window = 1200;
    cycles(window);

    // a broken pair under sustained traffic: the second waits, and each later
    // pair leads with the other array so the queue holds one entry
    traffic.retire_on = 0;
    cycles(20);
    begin
      int ids [$];
      for (int i = 0; i < BLOCKS; i += 2) begin
        if (traffic.state[i] == ID_RECORDED && !traffic.hold[i] && traffic.to_resolve[i] == 2'b00 &&
            model.edge_count >= traffic.issued_edge[i] + 16) ids.push_back(i);
      end
      if (ids.size() >= 2) begin
        send(retire_of(ids[0], ids[1]), edge_number);
        traffic.expected_violations[2]++;
      end else begin
        fail("retire: no settled pair of one array");
      end
    end
    traffic.retire_on        = 1;
    traffic.retire_odd_first = 1;
    cycles(6);
    traffic.retire_on        = 0;
    cycles(1);
    traffic.retire_odd_first = 0;
    traffic.retire_on        = 1;
    cycles(400);
    traffic.retire_on = 0;
    traffic.fetch_on  = 0;
    traffic.flush_rate = 0.0;
    cycles(20);
    traffic.backend_on = 0;
    quiesce();
    read_status();
    updates = 0;
    for (int b = 0; b < BANKS; b++) updates += int'(16'(status_applied[b] - applied_before[b]));
    $display("retire: %0d updates applied, %0d retirements queued", updates, status_queued);
    expect_equal("retire: queued retirements", status_queued, model.retires_queued);
    traffic.backend_on = 1;
    drain();

    // a broken pair in a quiet pipeline, with lookups of its counters around it
    for (int i = 0; i < 4; i++) begin
      fresh.push_back(make_index(i, 3, 111, 12));
      fresh_before.push_back(model.counter_table[fresh[i]]);
    end
    even_first  = traffic.take_id(0);
    even_second = traffic.take_id(0);
    traffic.hold[even_first]  = 1;
    traffic.hold[even_second] = 1;
    c = new();
    c.block_id[0] = even_first;
    c.block_id[1] = even_first ^ 1;
    c.aim(0, 0, fresh[0], 1, 0, 0);
    c.aim(1, 0, fresh[1], 1, 0, 0);
    present(c, edge_number);
    c = new();
    c.block_id[0] = even_second;
    c.block_id[1] = even_second ^ 1;
    c.aim(0, 1, fresh[2], 1, 0, 0);
    c.aim(1, 1, fresh[3], 1, 0, 0);
    present(c, edge_number);
    wait_edge(edge_number + 12);
    begin
      core_inputs_t be;
      be = '0;
      add_resolution(be, 0, even_first, 0, 0);
      add_resolution(be, 1, even_first, 1, 0);
      add_resolution(be, 2, even_second, 0, 0);
      add_resolution(be, 3, even_second, 1, 0);
      send(be, edge_number);
    end
    send(retire_of(even_first, even_second), edge_number);
    traffic.expected_violations[2]++;
    traffic.hold[even_first]  = 0;
    traffic.hold[even_second] = 0;
    traffic.release_id(even_first);
    traffic.release_id(even_second);
    for (int i = 0; i < 10; i++) begin
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      for (int s = 0; s < 4; s++) c.aim(s, 2, fresh[s], 1, 0, 0);
      c.thread[1] = 2;
      present(c, edge_number);
    end
    cycles(8);
    for (int s = 0; s < 4; s++) begin
      expect_equal("retire: queued pair trained", model.counter_table[fresh[s]],
                   fresh_before[s] == 15 ? 15 : fresh_before[s] + 1);
    end
    drain();
    check_status("retire");
  endtask

  // ---- priority: DR-09, DR-10 and throttle ----------------------------------

  task automatic test_priority();
    int             counts [THREADS];
    int             edge_number;
    int             ids [$];
    bce_fetch_cycle c;
    bit [7:0]       first_seen [THREADS];
    bit [1:0]       leader;
    min_checks = 3000;
    probe_config();

    // low-confidence branches per thread: 1, 3, 4 and 2
    counts = '{1, 3, 4, 2};
    for (int t = 0; t < THREADS; t++) begin
      for (int n = 0; n < counts[t]; n++) begin
        int id;
        id = traffic.take_id((t + n) % 2);
        traffic.hold[id] = 1;
        ids.push_back(id);
        c = low_block(id, t, make_index(t, n % 4, 30 + n, t), 0, 2'b01);
        present(c, edge_number);
      end
    end
    cycles(12);

    // DR-10: granularity 8 groups threads 0 and 1, then 2 and 3; thread 3 has fewer
    // low-confidence branches than thread 2 and goes ahead of it
    icount_value = {8'd12, 8'd9, 8'd5, 8'd2};
    cycles(3);
    expect_equal("DR-10 order at granularity 8", fe_prio_order, {2'd2, 2'd3, 2'd1, 2'd0});
    ring_write(3, 8'h00, 16'h0000);
    settle_config();
    expect_equal("DR-10 order at granularity 1", fe_prio_order, {2'd3, 2'd2, 2'd1, 2'd0});
    ring_write(3, 8'h00, 16'h0004);
    settle_config();
    expect_equal("DR-10 order at granularity 16", fe_prio_order, {2'd2, 2'd1, 2'd3, 2'd0});
    ring_write(3, 8'h00, 16'h0003);
    settle_config();

    // DR-09: a change of rn_icount shows in the order one cycle later
    cycles(1);
    icount_value = {8'd12, 8'd9, 8'd5, 8'd40};
    cycles(2);
    expect_equal("DR-09 order at the edge that samples the change", fe_prio_order, {2'd2, 2'd3, 2'd1, 2'd0});
    cycles(1);
    expect_equal("DR-09 order one cycle after the change", fe_prio_order, {2'd0, 2'd2, 2'd3, 2'd1});

    // DR-09: a resolution changes the count, and the order three cycles after it applies
    begin
      core_inputs_t be;
      int           edge_resolve;
      be = '0;
      add_resolution(be, 0, ids[4], 0, 0);
      add_resolution(be, 1, ids[5], 0, 0);
      add_resolution(be, 2, ids[6], 0, 0);
      icount_value = {8'd12, 8'd9, 8'd5, 8'd2};
      send(be, edge_resolve);
      cycles(5);
      expect_equal("DR-09 order before the count change", fe_prio_order, {2'd2, 2'd3, 2'd1, 2'd0});
      cycles(1);
      expect_equal("DR-09 order after the count change", fe_prio_order, {2'd3, 2'd2, 2'd1, 2'd0});
    end

    // tie rotation: equal keys, the leader moves every cycle
    icount_value = {8'd1, 8'd1, 8'd1, 8'd1};
    for (int i = 0; i < BLOCKS; i++) begin
      if (traffic.hold[i] && traffic.state[i] == ID_RECORDED) begin
        core_inputs_t be;
        be = '0;
        add_resolution(be, 0, i, 0, 0);
        send(be, edge_number);
      end
    end
    cycles(6);
    leader = fe_prio_order[1:0];
    for (int i = 0; i < 8; i++) begin
      expect_equal("tie rotation leader", fe_prio_order[1:0], 2'(leader + i));
      cycles(1);
    end
    drain();

    // throttle at each edge of its threshold, and a threshold of zero
    ring_write(3, 8'h01, 16'h0002);
    ring_write(3, 8'h02, 16'h0000);
    ring_write(3, 8'h03, 16'h0100);
    ring_write(3, 8'h04, 16'h0001);
    settle_config();
    ids.delete();
    for (int i = 0; i < 64; i++) begin
      int even;
      int odd;
      even = traffic.take_id(0);
      odd  = traffic.take_id(1);
      traffic.hold[even] = 1;
      traffic.hold[odd]  = 1;
      ids.push_back(even);
      ids.push_back(odd);
      c = low_block(even, 2, make_index(i % 4, 0, i, 0), make_index(i % 4, 1, i, 0), 2'b11);
      add_block(c, 1, odd, 2, make_index(i % 4, 2, i, 0), make_index(i % 4, 3, i, 0), 2'b11, 0, 0);
      present(c, edge_number);
    end
    cycles(12);
    expect_equal("throttle at a count of 256", fe_throttle, 4'b0100);
    read_status_settled();
    expect_equal("LOWCONF_T2 at 256", status_lowconf[2], 16'h0100);
    begin
      core_inputs_t be;
      be = '0;
      add_resolution(be, 0, ids[0], 0, 0);
      send(be, edge_number);
      cycles(8);
      expect_equal("throttle just below 256", fe_throttle, 4'b0000);
    end
    drain();

    for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'(1 + $urandom % 3));
    settle_config();
    traffic.full_rate    = 0;
    traffic.block_rate   = 0.7;
    traffic.use_priority = 1;
    traffic.fetch_on     = 1;
    traffic.backend_on   = 1;
    traffic.mispredict_rate = 0.2;
    icount_random        = 1;
    for (int i = 0; i < 5; i++) begin
      ring_write(3, 8'h00, 16'($urandom % 8));
      cycles(300);
    end
    drain();
    check_status("priority");
  endtask

  // ---- ring: every register, DR-17, a configuration write during traffic ----

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] patterns [4];
    int        rw_addrs [$];
    min_checks = 1500;
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};

    // reset values of every register of every node
    ring_read(0, 8'h00, value);
    expect_equal("IDENT", value, 16'hBCE1);
    for (int node = 0; node < 8; node++) begin
      int tags [$];
      for (int a = 0; a < 40; a++) tags.push_back(ring_read_start(node, (a < 36) ? a : 8'hFC + a - 36));
      foreach (tags[i]) ring_read_wait(tags[i], value);
    end
    for (int b = 0; b < BANKS; b++) begin
      ring_read(bank_node(b), 8'h00, value);
      expect_equal("VOTE_TABLE reset", value, 16'h00E8);
      ring_read(bank_node(b), 8'h04, value);
      expect_equal("WB_IDLE reset", value, 16'h0010);
    end
    ring_read(3, 8'h00, value);
    expect_equal("PRIO_SHIFT reset", value, 16'h0003);
    ring_read(6, 8'hFF, value);
    ring_read(7, 8'h00, value);

    // writes and read-back through the width of each register
    foreach (patterns[p]) begin
      ring_write(0, 8'h01, patterns[p]);
      ring_write(0, 8'h00, patterns[p]);
      for (int node = 1; node <= 5; node++) begin
        for (int a = 0; a < 5; a++) ring_write(node, a, patterns[p]);
        ring_write(node, 8'h10, patterns[p]);
        ring_write(node, 8'h12, patterns[p]);
        ring_write(node, 8'h20, patterns[p]);
        ring_write(node, 8'h07, patterns[p]);
      end
      ring_write(6, 8'h01, patterns[p]);
      for (int node = 0; node <= 5; node++) begin
        int tags [$];
        for (int a = 0; a < 6; a++) tags.push_back(ring_read_start(node, a));
        foreach (tags[i]) ring_read_wait(tags[i], value);
      end
    end

    // a data word with bit 15 set is still a data word
    ring_write(0, 8'h01, 16'h8123);
    ring_write(3, 8'h01, 16'hC1FF);
    ring_read(0, 8'h01, value);
    expect_equal("SCRATCH data word with bit 15", value, 16'h8123);
    ring_read(3, 8'h01, value);
    expect_equal("THROTTLE_T0 width", value, 16'h01FF);

    // back to defaults, with the words packed back to back
    write_banks(8'h00, 16'h00E8);
    write_banks(8'h01, 16'h0008);
    write_banks(8'h02, 16'h0004);
    write_banks(8'h03, 16'h0020);
    write_banks(8'h04, 16'h0010);
    ring_write(3, 8'h00, 16'h0003);
    for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'h0000);
    settle_config();

    // two writes to bank 0 as close as the ring allows, threshold first
    ring_write(1, 8'h00, 16'h00F0);
    settle_config();
    vote_probe(4'b0111, "vote table F0, margin threshold 32");
    ring_write(1, 8'h03, 16'd100);
    ring_write(1, 8'h00, 16'h003C);
    settle_config();
    vote_probe(4'b0001, "back-to-back writes of margin threshold 100 and vote table 3C");
    ring_write(1, 8'h03, 16'd32);
    ring_write(1, 8'h00, 16'h00F0);
    settle_config();
    vote_probe(4'b0111, "back-to-back writes of margin threshold 32 and vote table F0");
    ring_write(1, 8'h00, 16'h00E8);
    settle_config();
    drain();

    status_age(1, 8'h10, "bank 0 LOOKUPS_LOST");
    status_age(3, 8'h21, "tracker LOWCONF_T1");
    drain();

    // configuration writes during traffic
    random_aim_set(200, 4, 4, 64);
    traffic.aim_rate     = 0.5;
    traffic.full_rate    = 1;
    traffic.use_priority = 1;
    traffic.fetch_on     = 1;
    traffic.backend_on   = 1;
    icount_random        = 1;
    cycles(200);
    for (int i = 0; i < 8; i++) begin
      int b;
      b = $urandom % BANKS;
      ring_write(bank_node(b), 8'h00, (i % 2) ? 16'h0017 : 16'h00E8);
      ring_write(bank_node(b), 8'h01 + $urandom % 3, 16'($urandom % 8));
      ring_write(3, 8'h00, 16'($urandom % 8));
      ring_write(3, 8'h01 + $urandom % 4, 16'($urandom % 4));
      cycles(250);
      ring_read($urandom % 6, $urandom % 5, value);
    end
    drain();
    check_status("ring");
  endtask

  // A status word reaches the ring through two synchronizers after the core
  // counts an event, so a read that passes its node less than three ring
  // cycles after the event must still show the count before it. A read
  // ten ring cycles or more after the event must show it. The event is a
  // lookup of thread 1 that loses bank 0's array 0 to slot 0 and answers low.
  task automatic status_age(int node, bit [7:0] addr, string what);
    bit [15:0] old_count;
    bit [15:0] new_count;
    bit [15:0] values [$];
    bit [14:0] indices [SLOTS];
    int        tags [$];
    int        edge_number;
    real       event_ns;
    real       node_ns;

    quiesce();
    for (int trial = 0; trial < 16; trial++) begin
      ring_read(node, addr, old_count);

      // back-to-back reads around the event
      tags.delete();
      values.delete();
      timed_reads = 1;
      for (int i = 0; i < 14; i++) tags.push_back(ring_read_start(node, addr));
      cycles(20 + $urandom % 40);
      for (int k = 0; k < SLOTS; k++) indices[k] = make_index(0, 0, 4 * trial + k, 0);
      present(lookup_cycle(indices, 4'b0011), edge_number);
      event_ns = $realtime + period_ns / 2.0;
      foreach (tags[i]) begin
        bit [15:0] value;
        ring_read_wait(tags[i], value);
        values.push_back(value);
      end
      timed_reads = 0;
      repeat (12) @(ring_done);
      ring_read(node, addr, new_count);
      directed_checks++;
      if (new_count == old_count) fail($sformatf("%s: trial %0d counted no event", what, trial));

      foreach (tags[i]) begin
        node_ns = read_entry_ns[tags[i]] + real'(node) * ring_period_ns;
        read_entry_ns.delete(tags[i]);
        directed_checks++;
        if (node_ns <= event_ns + 3.0 * ring_period_ns && values[i] != old_count) begin
          fail($sformatf("%s: read at %0.1f ns shows %0h, %0.1f ns after the event at %0.1f ns (count before %0h)", what,
                         node_ns, values[i], node_ns - event_ns, event_ns, old_count));
        end
        if (node_ns >= event_ns + 10.0 * ring_period_ns && values[i] != new_count) begin
          fail($sformatf("%s: read at %0.1f ns shows %0h, %0.1f ns after the event at %0.1f ns (count after %0h)", what,
                         node_ns, values[i], node_ns - event_ns, event_ns, new_count));
        end
      end

      // retire the event's block alone, so its updates never crowd one array
      drain();
      quiesce();
    end
  endtask

  // ---- conflict: arbitration, update and lookup, full buffer ----------------

  task automatic test_conflict();
    bit [14:0]      trained [$];
    int             rows [4];
    int             patterns [8][4];
    int             edge_number;
    bce_fetch_cycle c;
    bit [15:0]      value;
    bit [3:0]       valid;
    bit [3:0]       high;
    min_checks = 3000;
    probe_config();
    flood(2, 3, FLOOD_CYCLES);

    // rows of bank 1, array 2, each counter trained once
    rows = '{10, 11, 12, 13};
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) trained.push_back(make_index(1, 2, rows[r], n));
    end
    train(trained, 1, 0);

    // row choice per slot, -1 for no lookup
    patterns = '{'{0, 0, 0, 0}, '{0, 0, 1, 1}, '{0, 1, 0, 2}, '{-1, 1, 0, 1}, '{2, 3, 3, 2}, '{3, -1, -1, 0},
                 '{1, 2, 3, 0}, '{0, 1, 1, 1}};
    for (int p = 0; p < 8; p++) begin
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      for (int s = 0; s < 4; s++) begin
        if (patterns[p][s] >= 0) c.aim(s, s / 2, make_index(1, 2, rows[patterns[p][s]], s), 1, 0, 0);
      end
      c.thread[1] = 1;
      if (!c.valid[0] && !c.valid[1]) traffic.release_id(c.block_id[0]);
      if (!c.valid[2] && !c.valid[3]) traffic.release_id(c.block_id[1]);
      present(c, edge_number);
      answer_of(edge_number, valid, high);
      for (int s = 0; s < 4; s++) begin
        if (patterns[p][s] >= 0) begin
          bit wins;
          int first;
          first = -1;
          for (int o = 0; o < 4; o++) begin
            if (first < 0 && patterns[p][o] >= 0) first = o;
          end
          wins = patterns[p][first] == patterns[p][s];
          expect_equal($sformatf("arbitration pattern %0d slot %0d", p, s), high[s], wins);
        end
      end
      cycles(2);
    end
    // same row in different arrays and banks always wins
    for (int p = 0; p < 4; p++) begin
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      for (int s = 0; s < 4; s++) c.aim(s, 0, make_index(p == 0 ? s : 1, p == 0 ? 2 : s, rows[p], s), 1, 0, 0);
      c.thread[1] = 0;
      present(c, edge_number);
    end
    cycles(8);
    drain();
    check_status("conflict arbitration");

    // lookup and update of one counter in one cycle see the old value
    for (int offset = 2; offset <= 5; offset++) begin
      bit [14:0]    target;
      int           id;
      int           edge_retire;
      int           lookup_edges [$];
      core_inputs_t be;
      target = make_index(3, 1, 60 + offset, 7);
      id = traffic.take_id(0);
      traffic.hold[id] = 1;
      c = low_block(id, 0, target, 0, 2'b01);
      present(c, edge_number);
      wait_edge(edge_number + 12);
      be = '0;
      add_resolution(be, 0, id, 0, 0);
      send(be, edge_number);
      send(retire_of(id, -1), edge_retire);
      traffic.hold[id] = 0;
      traffic.release_id(id);
      for (int i = 0; i < 8; i++) begin
        c = new();
        c.block_id[0] = traffic.take_id(0);
        c.block_id[1] = traffic.take_id(1);
        c.aim(0, 1, target, 1, 0, 0);
        c.aim(1, 1, target, 1, 0, 0);
        c.thread[1] = 1;
        traffic.release_id(c.block_id[1]);
        present(c, edge_number);
        lookup_edges.push_back(edge_number);
      end
      foreach (lookup_edges[i]) begin
        answer_of(lookup_edges[i], valid, high);
        if (lookup_edges[i] == edge_retire + 3) begin
          expect_equal("lookup in the cycle of the update sees the old value", high[0], 0);
        end else if (lookup_edges[i] == edge_retire + 4) begin
          expect_equal("lookup one cycle later sees the new value", high[0], 1);
        end
      end
      cycles(8);
      drain();
    end

    // four updates of one counter in one cycle, in port order
    for (int pattern = 0; pattern < 6; pattern++) begin
      bit [14:0]    target;
      int           even;
      int           odd;
      bit [3:0]     reset_bits;
      core_inputs_t be;
      int           expected;
      target = make_index(0, 3, 5, 11);
      reset_bits = 4'(pattern == 0 ? 4'b0010 : pattern == 1 ? 4'b0001 : pattern == 2 ? 4'b1000 :
                      pattern == 3 ? 4'b0100 : pattern == 4 ? 4'b0000 : 4'b0110);
      even = traffic.take_id(0);
      odd  = traffic.take_id(1);
      traffic.hold[even] = 1;
      traffic.hold[odd]  = 1;
      c = new();
      c.block_id[0] = even;
      c.block_id[1] = odd;
      for (int s = 0; s < 4; s++) c.aim(s, 3, target, 1, 0, 0);
      c.thread[1] = 3;
      present(c, edge_number);
      wait_edge(edge_number + 12);
      be = '0;
      add_resolution(be, 0, even, 0, reset_bits[0]);
      add_resolution(be, 1, even, 1, reset_bits[1]);
      add_resolution(be, 2, odd, 0, reset_bits[2]);
      add_resolution(be, 3, odd, 1, reset_bits[3]);
      send(be, edge_number);
      expected = model.counter_table[target];
      for (int s = 0; s < 4; s++) expected = reset_bits[s] ? 0 : (expected == 15 ? 15 : expected + 1);
      send(retire_of(even, odd), edge_number);
      traffic.hold[even] = 0;
      traffic.hold[odd]  = 0;
      traffic.release_id(even);
      traffic.release_id(odd);
      cycles(8);
      expect_equal($sformatf("four updates of one counter, pattern %0d", pattern), model.counter_table[target],
                   expected);
      ring_write(bank_node(0), 8'h01, 16'(expected == 0 ? 1 : expected));
      settle_config();
      for (int i = 0; i < 2; i++) begin
        c = new();
        c.block_id[0] = traffic.take_id(0);
        c.block_id[1] = traffic.take_id(1);
        c.aim(0, 2, target, 1, 0, 0);
        c.aim(2, 2, target, 1, 0, 0);
        c.thread[1] = 2;
        present(c, edge_number);
        answer_of(edge_number, valid, high);
        expect_equal("four updates: counter at its threshold", high[0], expected != 0);
      end
      ring_write(bank_node(0), 8'h01, 16'(expected + 1));
      settle_config();
      c = new();
      c.block_id[0] = traffic.take_id(0);
      c.block_id[1] = traffic.take_id(1);
      c.aim(0, 2, target, 1, 0, 0);
      c.thread[1] = 2;
      traffic.release_id(c.block_id[1]);
      present(c, edge_number);
      answer_of(edge_number, valid, high);
      expect_equal("four updates: counter below the next threshold", high[0], 0);
      drain();
    end
    ring_write(bank_node(0), 8'h01, 16'h0001);
    settle_config();

    // full write-combining buffer: four resets per cycle into one array. The
    // counters are zero, so a dropped reset leaves the same value.
    begin
      int            ids [$];
      int unsigned   model_before;
      bit [15:0]     applied_before;
      bit [15:0]     dropped_before;
      int            applied_delta;
      int            dropped_delta;
      read_status();
      applied_before = status_applied[3];
      dropped_before = status_dropped[3];
      model_before   = model.updates_applied[3];
      for (int i = 0; i < 16; i++) begin
        int even;
        int odd;
        even = traffic.take_id(0);
        odd  = traffic.take_id(1);
        traffic.hold[even] = 1;
        traffic.hold[odd]  = 1;
        ids.push_back(even);
        ids.push_back(odd);
        c = low_block(even, i % 4, make_index(3, 0, 4 * i, 0), make_index(3, 0, 4 * i + 1, 0), 2'b11);
        add_block(c, 1, odd, (i + 1) % 4, make_index(3, 0, 4 * i + 2, 0), make_index(3, 0, 4 * i + 3, 0), 2'b11, 0,
                  0);
        present(c, edge_number);
      end
      cycles(14);
      for (int i = 0; i < 32; i += 2) begin
        core_inputs_t be;
        be = '0;
        add_resolution(be, 0, ids[i], 0, 1);
        add_resolution(be, 1, ids[i], 1, 1);
        add_resolution(be, 2, ids[i + 1], 0, 1);
        add_resolution(be, 3, ids[i + 1], 1, 1);
        send(be, edge_number);
      end
      // keep the array's read port busy while the buffer fills
      traffic.aim_set.delete();
      for (int r = 0; r < 8; r++) traffic.aim_set.push_back(make_index(3, 0, 100 + r, 0));
      traffic.aim_rate  = 1.0;
      traffic.full_rate = 1;
      traffic.fetch_on  = 1;
      traffic.backend_on = 0;
      for (int i = 0; i < 32; i += 2) begin
        send(retire_of(ids[i], ids[i + 1]), edge_number);
        traffic.hold[ids[i]]     = 0;
        traffic.hold[ids[i + 1]] = 0;
        traffic.release_id(ids[i]);
        traffic.release_id(ids[i + 1]);
      end
      traffic.fetch_on = 0;
      cycles(200);
      quiesce();
      read_status();
      applied_delta = int'(16'(status_applied[3] - applied_before));
      dropped_delta = int'(16'(status_dropped[3] - dropped_before));
      $display("full buffer: %0d updates applied, %0d dropped", applied_delta, dropped_delta);
      directed_checks++;
      if (dropped_delta == 0) fail("full buffer: no update was dropped");
      expect_equal("full buffer: applied and dropped updates", applied_delta + dropped_delta,
                   model.updates_applied[3] - model_before);
      expected_updates_dropped[3] += dropped_delta;
      traffic.backend_on = 1;
      drain();
    end
    check_status("conflict");
  endtask

  // Four resets a cycle into the rows of one array, whose counters are all
  // zero, so a dropped reset leaves the same value. Entries are freed only by
  // writes, and one array writes at most once a cycle, so no more than 16
  // updates plus one for each cycle of the flood can be applied. A row comes
  // round after 32 cycles, when its entry has long been written back.
  task automatic flood(int bank, int array, int lookup_cycles);
    int          first_edge;
    int          last_edge;
    int          span;
    bit [15:0]   applied_before;
    bit [15:0]   dropped_before;
    int unsigned model_before;
    int          applied_delta;
    int          dropped_delta;
    real         saved_mispredict;

    read_status();
    applied_before = status_applied[bank];
    dropped_before = status_dropped[bank];
    model_before   = model.updates_applied[bank];
    saved_mispredict = traffic.mispredict_rate;
    traffic.fetch_on        = 0;
    traffic.backend_on      = 1;
    traffic.retire_on       = 1;
    traffic.retire_age      = 16;
    traffic.resolve_delay   = 12;
    traffic.resolve_spread  = 0;
    traffic.flush_rate      = 0.0;
    traffic.mispredict_rate = 1.0;
    first_edge = -1;
    last_edge  = -1;

    for (int cycle = 0; cycle < lookup_cycles || traffic.in_flight() > 0; cycle++) begin
      if (cycle < lookup_cycles) begin
        bce_fetch_cycle c;
        int             even;
        int             odd;
        even = traffic.take_id(0);
        odd  = traffic.take_id(1);
        if (even >= 0 && odd >= 0) begin
          c = new();
          c.block_id[0] = even;
          c.block_id[1] = odd;
          for (int s = 0; s < SLOTS; s++) begin
            c.aim(s, cycle % THREADS, make_index(bank, array, (4 * cycle + s) % 128, (cycle + s) % 16), 1'($urandom),
                  0, 0);
          end
          traffic.fetch_queue.push_back(c);
        end else begin
          if (even >= 0) traffic.release_id(even);
          if (odd >= 0) traffic.release_id(odd);
        end
      end
      @(cycle_done);
      if (drive.be_ret_valid != 2'b00) begin
        if (first_edge < 0) first_edge = model.edge_count;
        last_edge = model.edge_count;
      end
      if (cycle > lookup_cycles + 2000) begin
        fail($sformatf("flood: %0d blocks never retired", traffic.in_flight()));
        break;
      end
    end

    quiesce();
    read_status();
    applied_delta = int'(16'(status_applied[bank] - applied_before));
    dropped_delta = int'(16'(status_dropped[bank] - dropped_before));
    span = last_edge - first_edge + 1;
    $display("flood of bank %0d: %0d updates applied, %0d dropped, retirements over %0d cycles", bank, applied_delta,
             dropped_delta, span);
    expect_equal("flood: applied and dropped updates", applied_delta + dropped_delta,
                 model.updates_applied[bank] - model_before);
    directed_checks++;
    if (applied_delta > 16 + span) begin
      fail($sformatf("flood: %0d updates applied, more than 16 entries and one write a cycle for %0d cycles allow",
                     applied_delta, span));
    end
    directed_checks++;
    if (dropped_delta == 0) fail("flood: no update was dropped");
    expected_updates_dropped[bank] += dropped_delta;
    traffic.mispredict_rate = saved_mispredict;
  endtask

  // ---- rules: each broken interface rule and its outcome --------------------

  task automatic test_rules();
    bit [14:0]      probes [$];
    bit [14:0]      old_index [2];
    bit [14:0]      new_index [2];
    int             edge_number;
    int             edge_flush;
    bce_fetch_cycle c;
    core_inputs_t   be;
    bit [15:0]      queued_before;
    bit [15:0]      dropped_before;
    bit [15:0]      applied_before [BANKS];
    int             applied_delta;
    int             dropped_delta;
    int             ids [$];
    min_checks = 2500;
    traffic.mispredict_rate = 0.0;
    probe_config();
    for (int i = 0; i < 8; i++) probes.push_back(make_index(i % 4, 2, 15 + i, i));
    train(probes, 1, 0);

    // rule 1: two blocks of one array in one cycle; block 1 keeps its old payload
    old_index[0] = make_index(2, 2, 80, 3);
    old_index[1] = make_index(3, 3, 80, 4);
    new_index[0] = make_index(0, 1, 81, 5);
    new_index[1] = make_index(1, 0, 81, 6);
    void'(traffic.take_specific_id(10));
    c = low_block(10, 1, old_index[0], old_index[1], 2'b11);
    traffic.hold[10] = 1;
    present(c, edge_number);
    wait_edge(edge_number + 12);
    be = '0;
    add_resolution(be, 0, 10, 0, 1);
    add_resolution(be, 1, 10, 1, 1);
    send(be, edge_number);
    send(retire_of(10, -1), edge_number);
    traffic.state[10] = ID_TAKEN;
    void'(traffic.take_specific_id(8));
    traffic.hold[8] = 1;
    c = low_block(8, 1, make_index(0, 0, 82, 1), make_index(0, 0, 83, 1), 2'b11);
    add_block(c, 1, 10, 1, new_index[0], new_index[1], 2'b11, 0, 0);
    present(c, edge_number);
    traffic.expected_violations[1]++;
    wait_edge(edge_number + 12);
    expect_equal("rule 1: block 1 flags recorded", model.live[10], 2'b11);
    be = '0;
    add_resolution(be, 0, 10, 0, 0);
    add_resolution(be, 1, 10, 1, 0);
    add_resolution(be, 2, 8, 0, 0);
    add_resolution(be, 3, 8, 1, 0);
    send(be, edge_number);
    send(retire_of(10, -1), edge_number);
    cycles(1);
    send(retire_of(8, -1), edge_number);
    traffic.hold[8]  = 0;
    traffic.hold[10] = 0;
    traffic.release_id(8);
    traffic.release_id(10);
    cycles(8);
    expect_equal("rule 1: stale payload trained", model.counter_table[old_index[0]], 1);
    expect_equal("rule 1: new index untrained", model.counter_table[new_index[0]], 0);
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.block_id[1] = traffic.take_id(1);
    c.aim(0, 2, old_index[0], 1, 0, 0);
    c.aim(1, 2, old_index[1], 1, 0, 0);
    c.aim(2, 2, new_index[0], 1, 0, 0);
    c.aim(3, 2, new_index[1], 1, 0, 0);
    c.thread[1] = 2;
    present(c, edge_number);
    cycles(8);
    drain();

    // rule 2: a single broken pair, then a flood that overflows the retire queue
    read_status();
    queued_before  = status_queued;
    dropped_before = status_retire_dropped;
    for (int b = 0; b < BANKS; b++) applied_before[b] = status_applied[b];
    for (int i = 0; i < 20; i++) begin
      int id;
      id = traffic.take_id(0);
      traffic.hold[id] = 1;
      ids.push_back(id);
      c = low_block(id, i % 4, make_index(i % 4, 1, 30 + i, 8), make_index((i + 1) % 4, 1, 30 + i, 9), 2'b11);
      present(c, edge_number);
    end
    wait_edge(edge_number + 12);
    for (int i = 0; i < 20; i += 2) begin
      be = '0;
      add_resolution(be, 0, ids[i], 0, 1);
      add_resolution(be, 1, ids[i], 1, 1);
      add_resolution(be, 2, ids[i + 1], 0, 1);
      add_resolution(be, 3, ids[i + 1], 1, 1);
      send(be, edge_number);
    end
    send(retire_of(ids[0], ids[1]), edge_number);
    traffic.expected_violations[2]++;
    cycles(3);
    retire_status_exact = 0;
    for (int i = 2; i < 20; i += 2) begin
      send(retire_of(ids[i], ids[i + 1]), edge_number);
      traffic.expected_violations[2]++;
    end
    foreach (ids[i]) begin
      traffic.hold[ids[i]] = 0;
      traffic.release_id(ids[i]);
    end
    ids.delete();
    quiesce();
    read_status();
    applied_delta = 0;
    for (int b = 0; b < BANKS; b++) applied_delta += int'(16'(status_applied[b] - applied_before[b]));
    dropped_delta = int'(16'(status_retire_dropped - dropped_before));
    $display("retire queue flood: %0d queued, %0d dropped, %0d updates", int'(16'(status_queued - queued_before)),
             dropped_delta, applied_delta);
    directed_checks++;
    if (dropped_delta == 0) fail("rule 2: no retirement dropped from a full retire queue");
    expect_equal("rule 2: each retirement trained or dropped", applied_delta, 2 * (20 - dropped_delta));
    directed_checks++;
    if (int'(16'(status_queued - queued_before)) < 5) fail("rule 2: too few retirements queued");
    // the model now takes the design's counts, so later checks stay exact
    model.retires_queued  = status_queued;
    model.retires_dropped = status_retire_dropped;
    for (int b = 0; b < BANKS; b++) model.updates_applied[b] = status_applied[b] + expected_updates_dropped[b];
    retire_status_exact = 1;

    // rule 3: events before the record are ignored
    begin
      int early;
      early = traffic.take_id(1);
      traffic.hold[early] = 1;
      c = low_block(early, 3, make_index(1, 3, 99, 2), make_index(2, 3, 99, 2), 2'b11);
      present(c, edge_number);
      be = '0;
      add_resolution(be, 0, early, 0, 0);
      send(be, edge_flush);
      send(flush_of(3, early, 0, 1), edge_flush);
      send(retire_of(early, -1), edge_flush);
      be = '0;
      add_resolution(be, 0, early, 1, 1);
      send(be, edge_flush);
      expect_equal("rule 3: last early event before the record", edge_flush, edge_number + 4);
      traffic.expected_violations[3] += 4;
      traffic.state[early] = ID_ISSUED;
      wait_edge(edge_number + 12);
      expect_equal("rule 3: early events ignored, block recorded", model.live[early], 2'b11);
      expect_equal("rule 3: count of thread 3", model.count_reg[3], 2);
      for (int i = 0; i < 2; i++) begin
        c = new();
        c.block_id[0] = traffic.take_id(0);
        c.block_id[1] = traffic.take_id(1);
        for (int s = 0; s < 4; s++) c.aim(s, 3, probes[4 * i + s], 1, 0, 0);
        c.thread[1] = 3;
        present(c, edge_number);
      end
      traffic.hold[early] = 0;
      cycles(8);
      drain();
    end

    // rule 4: lookups of the flushed thread in the three cycles after its flush
    begin
      int flushing;
      int late [3];
      flushing = traffic.take_id(0);
      traffic.hold[flushing] = 1;
      c = low_block(flushing, 2, make_index(0, 2, 70, 1), make_index(1, 2, 70, 1), 2'b11);
      present(c, edge_number);
      wait_edge(edge_number + 12);
      send(flush_of(2, flushing, 1, 0), edge_flush);
      for (int i = 0; i < 3; i++) begin
        late[i] = traffic.take_id(i % 2);
        c = low_block(late[i], 2, make_index(2, 2, 71 + i, 1), make_index(3, 2, 71 + i, 1), 2'b11);
        present(c, edge_number);
        traffic.expected_violations[4]++;
      end
      expect_equal("rule 4: last late lookup", edge_number, edge_flush + 3);
      for (int i = 0; i < 2; i++) begin
        c = new();
        c.block_id[0] = traffic.take_id(0);
        c.block_id[1] = traffic.take_id(1);
        for (int s = 0; s < 4; s++) c.aim(s, 2, probes[4 * i + s], 1, 0, 0);
        c.thread[1] = 2;
        present(c, edge_number);
      end
      cycles(12);
      expect_equal("rule 4: late lookups not counted", model.count_reg[2], 1);
      traffic.hold[flushing] = 0;
      drain();
    end

    // rule 5: a block looked up again before it retired overwrites the first record
    begin
      int reused;
      reused = traffic.take_id(1);
      traffic.hold[reused] = 1;
      c = low_block(reused, 0, make_index(3, 0, 120, 1), make_index(3, 1, 120, 1), 2'b11);
      c.block_id[0] = reused;
      present(c, edge_number);
      cycles(12);
      expect_equal("rule 5: first record counted", model.count_reg[0], 2);
      c = low_block(reused, 1, make_index(2, 0, 121, 1), 0, 2'b01);
      present(c, edge_number);
      traffic.expected_violations[5]++;
      cycles(12);
      expect_equal("rule 5: first record replaced", model.count_reg[0], 0);
      expect_equal("rule 5: second record counted", model.count_reg[1], 1);
      traffic.hold[reused] = 0;
      drain();
    end

    reuse_flush_sweep();
    check_status("rules");
  endtask

  // Rules 3 and 5 broken together at every block id. Block id x of thread t
  // is looked up again by thread t+1 before it retires, and thread t squashes
  // the first block from slot 0 six cycles after the second lookup, so the
  // squash meets the second record at one edge. The record wins the block,
  // and the squash must still end both of its branches. Every branch aims at
  // an untrained counter and is low, so a branch left live shows in the
  // throttle at a threshold of 1 and trains at retirement.
  task automatic reuse_flush_sweep();
    int period;
    int pending [$];
    period = 32;
    traffic.fetch_on   = 0;
    traffic.backend_on = 0;
    for (int t = 0; t < THREADS; t++) ring_write(3, 8'h01 + t, 16'h0001);
    settle_config();

    for (int cycle = 0; cycle < period * BLOCKS; cycle++) begin
      bce_fetch_cycle c;
      int             id;
      int             offset;
      int             first;
      int             second;
      id     = cycle / period;
      offset = cycle % period;
      first  = id % THREADS;
      second = (id + 1) % THREADS;

      case (offset)
        0: begin
          if (!traffic.take_specific_id(id)) fail($sformatf("reuse flush sweep: block %0d in use", id));
          traffic.hold[id] = 1;
          c = low_block(id, first, make_index(id % 4, 1, 100, 5), make_index((id + 1) % 4, 1, 100, 6), 2'b11);
          traffic.fetch_queue.push_back(c);
        end
        12: begin
          c = low_block(id, second, make_index(id % 4, 1, 101, 7), make_index((id + 1) % 4, 1, 101, 8), 2'b11);
          traffic.fetch_queue.push_back(c);
          traffic.expected_violations[5]++;
        end
        18: begin
          traffic.backend_queue.push_back(squash_of(first, id, 0, 1));
          traffic.expected_violations[3]++;
        end
        26: begin
          expect_equal($sformatf("reuse flush sweep: count of thread %0d for block %0d", second, id),
                       model.count_reg[second], 0);
        end
        30: begin
          traffic.backend_queue.push_back(retire_of(id, -1));
          pending.push_back(id);
        end
        default: ;
      endcase

      @(cycle_done);
      if (offset == 31) begin
        while (pending.size() > 0) begin
          traffic.hold[pending[0]] = 0;
          traffic.release_id(pending.pop_front());
        end
      end
    end
    drain();
  endtask

  // ---- buffer: fill timing, urgent fills and free entries of bank 0 ---------

  // Bank 0 starts each step with an empty write buffer, so its first
  // allocations take entries 0, 15, 1 and 14, then 2, 13, 3 and 12, and so on.
  // Probes read counter 4 of row 120 in each array of bank 0, trained once,
  // and answer high unless they lose the read port.
  function automatic bit [14:0] probe_index(int array);
    return make_index(0, array, 120, 4);
  endfunction

  function automatic bce_fetch_cycle lookup_cycle(bit [14:0] indices [SLOTS], bit [3:0] slots);
    bce_fetch_cycle c;
    c = new();
    for (int b = 0; b < 2; b++) begin
      if (slots[2*b +: 2] == 2'b00) continue;
      c.block_id[b] = traffic.take_id(b);
      if (c.block_id[b] < 0) fail("buffer: no free block id");
      for (int k = 0; k < 2; k++) begin
        if (slots[2*b + k]) c.aim(2*b + k, 1, indices[2*b + k], 1'($urandom), 0, 0);
      end
    end
    return c;
  endfunction

  function automatic bce_fetch_cycle probe_cycle(bit [3:0] arrays);
    bit [14:0] indices [SLOTS];
    for (int a = 0; a < SLOTS; a++) indices[a] = probe_index(a);
    return lookup_cycle(indices, arrays);
  endfunction

  // Four indices a cycle as a block pair, every branch resolved, so that each
  // pair retires later with a known payload
  task automatic prepare_pairs(bit [14:0] indices [$], bit mispredicted, ref int ids [$]);
    int edge_number;
    ids.delete();
    for (int i = 0; i < indices.size(); i += 4) begin
      bce_fetch_cycle c;
      bit [14:0]      four [SLOTS];
      for (int s = 0; s < SLOTS; s++) four[s] = indices[i + s];
      c = lookup_cycle(four, 4'b1111);
      traffic.hold[c.block_id[0]] = 1;
      traffic.hold[c.block_id[1]] = 1;
      ids.push_back(c.block_id[0]);
      ids.push_back(c.block_id[1]);
      present(c, edge_number);
    end
    wait_edge(edge_number + 12);
    for (int p = 0; p < ids.size(); p += 2) begin
      core_inputs_t be;
      be = '0;
      for (int r = 0; r < 4; r++) add_resolution(be, r, ids[p + r / 2], r % 2, mispredicted);
      send(be, edge_number);
    end
  endtask

  // Pairs retire in consecutive cycles from edge R, and lookup cycle d is
  // presented at edge R+3+d. The bank then arbitrates it in the cycle in
  // which it allocates for the first pair, plus d.
  task automatic retire_and_look_up(int ids [$], bce_fetch_cycle lookups [$], output int retire_edge);
    bce_fetch_cycle idle;
    idle = new();
    for (int p = 0; p < ids.size(); p += 2) traffic.backend_queue.push_back(retire_of(ids[p], ids[p + 1]));
    repeat (3) traffic.fetch_queue.push_back(idle);
    foreach (lookups[d]) traffic.fetch_queue.push_back(lookups[d]);
    @(cycle_done);
    retire_edge = model.edge_count;
    while (traffic.fetch_queue.size() > 0 || traffic.backend_queue.size() > 0) @(cycle_done);
    foreach (ids[i]) begin
      traffic.hold[ids[i]] = 0;
      traffic.release_id(ids[i]);
    end
  endtask

  // Status counters of bank 0, read once the last events have reached the
  // ring side
  task automatic bank_counts(output bit [15:0] counts [4]);
    int tags [4];
    repeat (12) @(ring_done);
    for (int a = 0; a < 4; a++) tags[a] = ring_read_start(bank_node(0), 8'h10 + a);
    for (int a = 0; a < 4; a++) ring_read_wait(tags[a], counts[a]);
  endtask

  function automatic void expect_counts(string where, bit [15:0] start [4], bit [15:0] finish [4], int lost,
                                        int lost_to_fill, int applied, int dropped);
    expect_equal({where, ": LOOKUPS_LOST"}, 16'(finish[0] - start[0]), lost);
    expect_equal({where, ": LOOKUPS_LOST_TO_FILL"}, 16'(finish[1] - start[1]), lost_to_fill);
    expect_equal({where, ": UPDATES_APPLIED"}, 16'(finish[2] - start[2]), applied);
    expect_equal({where, ": UPDATES_DROPPED"}, 16'(finish[3] - start[3]), dropped);
  endfunction

  // Four resets a cycle into new rows of array 0 of bank 0 for eight cycles,
  // on counters that are zero. From an empty buffer the first two cycles
  // take eight entries. Forced writeback, which needs more than four entries
  // in use, starts in the third cycle, and from then on one fill and one
  // writeback a cycle free one entry, so the third and fourth cycles apply
  // four updates each, the fifth two and the last three one each.
  task automatic flood_array_zero(string where);
    bit [14:0]      indices [$];
    int             ids [$];
    bce_fetch_cycle none [$];
    bit [15:0]      start [4];
    bit [15:0]      finish [4];
    int             retire_edge;
    for (int row = 0; row < 128 && indices.size() < 32; row++) begin
      if (model.counter_table[make_index(0, 0, row, 3)] == 4'd0) indices.push_back(make_index(0, 0, row, 3));
    end
    if (indices.size() < 32) begin
      fail($sformatf("%s: only %0d rows with a zero counter", where, indices.size()));
      return;
    end
    prepare_pairs(indices, 1, ids);
    bank_counts(start);
    retire_and_look_up(ids, none, retire_edge);
    bank_counts(finish);
    expect_counts(where, start, finish, 0, 0, 21, 11);
    expected_updates_dropped[0] += int'(16'(finish[3] - start[3]));
  endtask

  task automatic test_buffer();
    bit [14:0]      indices [$];
    int             ids [$];
    int             none [$];
    int             pair [$];
    bce_fetch_cycle lookups [$];
    bce_fetch_cycle idle;
    bit [15:0]      start [4];
    bit [15:0]      finish [4];
    int             retire_edge;
    bit [3:0]       valid;
    bit [3:0]       high;

    traffic.fetch_on        = 0;
    traffic.backend_on      = 0;
    traffic.mispredict_rate = 0.0;
    ring_write(bank_node(0), 8'h00, 16'h00AA);
    ring_write(bank_node(0), 8'h01, 16'h0001);
    ring_write(bank_node(0), 8'h04, 16'h0010);
    settle_config();

    // probe counters once, counters 0 and 12 of the buffer rows to saturation
    for (int a = 0; a < 4; a++) indices.push_back(probe_index(a));
    train(indices, 1, 1);
    indices.delete();
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 4; a++) indices.push_back(make_index(0, a, 108 + j, 12));
      for (int a = 0; a < 4; a++) indices.push_back(make_index(0, a, 108 + j, 0));
    end
    train(indices, 15, 1);

    // fill in the allocation cycle: one new row per array with the read ports
    // idle, then probes in all arrays for eight cycles. Every row is read at
    // once, so no fill waits.
    indices.delete();
    for (int a = 0; a < 4; a++) indices.push_back(make_index(0, a, 100, 2));
    prepare_pairs(indices, 0, ids);
    idle = new();
    lookups.delete();
    lookups.push_back(idle);
    for (int d = 1; d <= 8; d++) lookups.push_back(probe_cycle(4'b1111));
    bank_counts(start);
    retire_and_look_up(ids, lookups, retire_edge);
    for (int d = 1; d <= 8; d++) begin
      answer_of(retire_edge + 3 + d, valid, high);
      expect_equal($sformatf("buffer: probes %0d cycles after reads in the allocation cycle", d), high, 4'b1111);
    end
    bank_counts(finish);
    expect_counts("buffer: reads in the allocation cycle", start, finish, 0, 0, 4, 0);
    drain();

    // urgent fill: one new row per array while the probes hold every read port
    // for eleven cycles. Each fill turns urgent after four waiting cycles and
    // takes its port once, so exactly one probe per array loses. Entry 0 goes
    // to each array in turn, and the buffer empties between turns.
    indices.delete();
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) indices.push_back(make_index(0, (k + r) % 4, 104 + r, 2));
    end
    prepare_pairs(indices, 0, ids);
    for (int r = 0; r < 4; r++) begin
      int lows [4];
      pair.delete();
      pair.push_back(ids[2*r]);
      pair.push_back(ids[2*r + 1]);
      lookups.delete();
      for (int d = 0; d <= 10; d++) lookups.push_back(probe_cycle(4'b1111));
      bank_counts(start);
      retire_and_look_up(pair, lookups, retire_edge);
      lows = '{0, 0, 0, 0};
      for (int d = 0; d <= 10; d++) begin
        answer_of(retire_edge + 3 + d, valid, high);
        for (int a = 0; a < 4; a++) lows[a] += int'(!high[a]);
      end
      for (int a = 0; a < 4; a++) begin
        expect_equal($sformatf("buffer: entry 0 in array %0d, probes of array %0d lost", r, a), lows[a], 1);
      end
      bank_counts(finish);
      expect_counts($sformatf("buffer: urgent fills, entry 0 in array %0d", r), start, finish, 4, 4, 4, 0);
    end
    drain();

    // flood after eight allocations. Eight rows of arrays 1 and 2 in two cycles
    // take entries 0 to 3 and 12 to 15. Forced writeback frees four of them and
    // the other four leave by their idle time. An entry held longer starts the
    // flood's forced writeback a cycle early, which frees it too, so the flood
    // drops one update less.
    indices.delete();
    for (int a = 1; a <= 2; a++) begin
      for (int j = 0; j < 4; j++) indices.push_back(make_index(0, a, 112 + j, 5));
    end
    prepare_pairs(indices, 0, ids);
    lookups.delete();
    retire_and_look_up(ids, lookups, retire_edge);
    flood_array_zero("buffer: flood after eight allocations");
    drain();

    // every entry allocated: four rows of one array in each of four cycles fill
    // all sixteen entries. The probes hold each array's port in its allocation
    // cycle and the two after it, too short for any fill to turn urgent. The
    // last cycle resets its counters while the other entries still take their
    // words.
    indices.delete();
    for (int a = 0; a < 3; a++) begin
      for (int j = 0; j < 4; j++) indices.push_back(make_index(0, a, 108 + j, 12));
    end
    prepare_pairs(indices, 0, ids);
    indices.delete();
    for (int j = 0; j < 4; j++) indices.push_back(make_index(0, 3, 108 + j, 12));
    prepare_pairs(indices, 1, pair);
    foreach (pair[i]) ids.push_back(pair[i]);
    lookups.delete();
    for (int d = 0; d <= 5; d++) begin
      bit [3:0] arrays;
      for (int a = 0; a < 4; a++) arrays[a] = d >= a && d <= a + 2;
      lookups.push_back(probe_cycle(arrays));
    end
    bank_counts(start);
    retire_and_look_up(ids, lookups, retire_edge);
    for (int d = 0; d <= 5; d++) begin
      answer_of(retire_edge + 3 + d, valid, high);
      expect_equal($sformatf("buffer: probes %0d cycles into the full allocation", d), high, lookups[d].valid);
    end
    bank_counts(finish);
    expect_counts("buffer: sixteen allocations", start, finish, 0, 0, 16, 0);

    // no fill is left waiting, so ten busy cycles lose nothing
    lookups.delete();
    for (int d = 0; d < 10; d++) lookups.push_back(probe_cycle(4'b1111));
    bank_counts(start);
    retire_and_look_up(none, lookups, retire_edge);
    for (int d = 0; d < 10; d++) begin
      answer_of(retire_edge + 3 + d, valid, high);
      expect_equal($sformatf("buffer: probes %0d cycles after the fills", d), high, 4'b1111);
    end
    bank_counts(finish);
    expect_counts("buffer: after the fills", start, finish, 0, 0, 0, 0);

    // The probes' retirements take four entries, too few for forced
    // writeback, so the buffer empties again by their idle time.
    drain();

    // flood after sixteen allocations
    flood_array_zero("buffer: flood after sixteen allocations");

    // words written back: counters 0 and 12 of the rows that took every entry,
    // at a threshold of 15
    ring_write(bank_node(0), 8'h01, 16'h000F);
    settle_config();
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 2; k++) begin
        bit [14:0] row_indices [SLOTS];
        bit [3:0]  expected;
        for (int a = 0; a < 4; a++) begin
          row_indices[a] = make_index(0, a, 108 + j, 12 * k);
          expected[a]    = model.counter_table[row_indices[a]] == 4'd15;
        end
        lookups.delete();
        lookups.push_back(lookup_cycle(row_indices, 4'b1111));
        retire_and_look_up(none, lookups, retire_edge);
        answer_of(retire_edge + 3, valid, high);
        expect_equal($sformatf("buffer: counters %0d of row %0d", 12 * k, 108 + j), high, expected);
      end
    end
    expect_equal("buffer: saturated counters", model.counter_table[make_index(0, 2, 111, 12)], 15);
    ring_write(bank_node(0), 8'h01, 16'h0001);
    settle_config();
    drain();
    check_status("buffer");
  endtask

  // ---- Writeback timing of every buffer entry --------------------------------

  localparam int SWEEP_PROBE_ROW  = 90;
  localparam int SWEEP_TARGET_ROW = 91;
  localparam int SWEEP_FILLER_ROW = 30;
  localparam int SWEEP_CLEAR_ROW  = 64;
  localparam int SWEEP_TAIL       = 10;
  localparam int SWEEP_SEARCH     = 40;

  int sweep_fill_loss;
  int sweep_clears;

  // One lookup of the probe counter in array 0 of a bank, from block 0 or 1
  function automatic bce_fetch_cycle sweep_probe(int bank, int position);
    bce_fetch_cycle c;
    c = new();
    c.block_id[position] = traffic.take_id(position);
    if (c.block_id[position] < 0) fail("writeback sweep: no free block id");
    c.aim(2 * position, 1, make_index(bank, 0, SWEEP_PROBE_ROW, 4), 1, 0, 0);
    return c;
  endfunction

  function automatic bit sweep_probe_at(int k, int burst_cycle, int gap);
    return (k >= burst_cycle - 1 && k <= burst_cycle + SWEEP_TAIL) || k >= burst_cycle + gap - 1;
  endfunction

  // The target row is the only one in array 0. Leaders of one cycle take the
  // lowest, highest, second lowest and second highest free entries, so a
  // burst of fillers in arrays 1 to 3 puts the target into the chosen entry.
  // The probes hold array 0's read port, so the target's fill turns urgent
  // and loses one probe. A reset of the target counter follows gap cycles
  // after the target's allocation and loses a second probe only when the
  // entry has been written back and the row must be read again.
  task automatic writeback_run(int bank, int entry, int idle, int gap, output bit missed, output int first_loss);
    int             burst_cycle;
    int             rank;
    int             fillers;
    int             pair_ids [$];
    int             reset_id;
    int             edge_number;
    int             retire_edge;
    int             losses;
    int             last;
    bit [14:0]      target;
    bce_fetch_cycle c;
    bce_fetch_cycle idle_cycle;
    core_inputs_t   be;
    bit [3:0]       valid;
    bit [3:0]       high;

    writeback_clear(bank, idle);
    target = make_index(bank, 0, SWEEP_TARGET_ROW, 9);
    if (entry < 8) begin
      burst_cycle = entry / 2;
      rank        = 2 * (entry % 2);
    end else begin
      burst_cycle = (15 - entry) / 2;
      rank        = 1 + 2 * ((15 - entry) % 2);
    end

    // burst blocks, one pair a cycle, then the reset's block
    fillers = 0;
    for (int cycle = 0; cycle <= burst_cycle; cycle++) begin
      int ports;
      ports = (cycle < burst_cycle) ? 4 : rank + 1;
      c = new();
      for (int b = 0; b < 2; b++) begin
        int id;
        id = -1;
        if (2 * b < ports) begin
          id = traffic.take_id(b);
          if (id < 0) fail("writeback sweep: no free block id");
          traffic.hold[id] = 1;
          c.block_id[b] = id;
        end
        pair_ids.push_back(id);
      end
      for (int p = 0; p < ports; p++) begin
        if (cycle == burst_cycle && p == rank) begin
          c.aim(p, 2, target, 1, 0, 0);
        end else begin
          c.aim(p, 2, make_index(bank, 1 + fillers % 3, SWEEP_FILLER_ROW + fillers, 0), 1, 0, 0);
          fillers++;
        end
      end
      present(c, edge_number);
    end
    reset_id = traffic.take_id(0);
    if (reset_id < 0) fail("writeback sweep: no free block id");
    traffic.hold[reset_id] = 1;
    c = new();
    c.block_id[0] = reset_id;
    c.aim(0, 2, target, 1, 0, 0);
    present(c, edge_number);

    wait_edge(edge_number + 12);
    for (int cycle = 0; cycle <= burst_cycle; cycle++) begin
      int ports;
      ports = (cycle < burst_cycle) ? 4 : rank + 1;
      be = '0;
      for (int p = 0; p < ports; p++) add_resolution(be, p, pair_ids[2 * cycle + p / 2], p % 2, 0);
      send(be, edge_number);
    end
    be = '0;
    add_resolution(be, 0, reset_id, 0, 1);
    send(be, edge_number);

    // retirements from edge R, lookup cycle k at edge R+3+k
    last = burst_cycle + gap + SWEEP_TAIL;
    idle_cycle = new();
    for (int cycle = 0; cycle <= burst_cycle; cycle++) begin
      traffic.backend_queue.push_back(retire_of(pair_ids[2 * cycle], pair_ids[2 * cycle + 1]));
    end
    for (int k = burst_cycle + 1; k < burst_cycle + gap; k++) traffic.backend_queue.push_back('0);
    traffic.backend_queue.push_back(retire_of(reset_id, -1));
    repeat (3) traffic.fetch_queue.push_back(idle_cycle);
    for (int k = 0; k <= last; k++) begin
      traffic.fetch_queue.push_back(sweep_probe_at(k, burst_cycle, gap) ? sweep_probe(bank, k % 2) : idle_cycle);
    end
    @(cycle_done);
    retire_edge = model.edge_count;

    losses     = 0;
    first_loss = -1;
    for (int k = 0; k <= last; k++) begin
      if (!sweep_probe_at(k, burst_cycle, gap)) continue;
      answer_of(retire_edge + 3 + k, valid, high);
      if (!valid[2 * (k % 2)]) fail($sformatf("writeback sweep: probe %0d of bank %0d not answered", k, bank));
      if (!high[2 * (k % 2)]) begin
        losses++;
        if (first_loss < 0) first_loss = k - burst_cycle;
      end
    end
    while (traffic.fetch_queue.size() > 0 || traffic.backend_queue.size() > 0) @(cycle_done);
    foreach (pair_ids[i]) begin
      if (pair_ids[i] >= 0) traffic.release_id(pair_ids[i]);
    end
    traffic.release_id(reset_id);

    if (losses < 1 || losses > 2) begin
      fail($sformatf("writeback sweep: bank %0d entry %0d WB_IDLE %0d gap %0d, %0d probes lost, expected 1 or 2", bank,
                     entry, idle, gap, losses));
    end
    missed = losses == 2;

    // A reset that met the entry in its writeback cycle must still reach the array
    c = new();
    c.block_id[0] = traffic.take_id(0);
    c.aim(0, 1, target, 1, 0, 0);
    present(c, edge_number);
    answer_of(edge_number, valid, high);
    expect_equal($sformatf("writeback sweep: bank %0d entry %0d WB_IDLE %0d gap %0d, counter after the reset", bank,
                           entry, idle, gap), high[0], 0);

    // the last retirement's row is written back by then, so the buffer is empty
    drain(0);
    cycles(idle + 14);
  endtask

  // Eight new rows in two cycles put more than four entries in use, and the
  // forced writeback that follows empties an entry that never left first,
  // being the oldest of its array. Without this a stuck entry
  // would hold a row of the last run and move the next target elsewhere.
  // Two sets of rows take turns, so that no row of this step finds a stuck
  // entry left by the step before.
  task automatic writeback_clear(int bank, int idle);
    bit [14:0]      indices [$];
    int             ids [$];
    int             retire_edge;
    bce_fetch_cycle none [$];
    sweep_clears++;
    for (int i = 0; i < 8; i++) begin
      indices.push_back(make_index(bank, 1 + i % 3, SWEEP_CLEAR_ROW + 8 * (sweep_clears % 2) + i, 5));
    end
    prepare_pairs(indices, 0, ids);
    retire_and_look_up(ids, none, retire_edge);
    cycles(idle + 14);
  endtask

  // Smallest gap at which the reset finds the entry written back, searched
  // from the last one found. Both the gap and the one before it are run.
  task automatic writeback_search(int bank, int entry, int idle, inout int start, output int first_miss);
    bit missed;
    int loss;
    int gap;

    first_miss = -1;
    gap = start - 1;
    writeback_run(bank, entry, idle, gap, missed, loss);
    if (sweep_fill_loss < 0) sweep_fill_loss = loss;
    expect_equal($sformatf("writeback sweep: bank %0d entry %0d, cycle of the urgent fill", bank, entry), loss,
                 sweep_fill_loss);
    if (missed) begin
      while (missed && gap > 1) begin
        gap--;
        writeback_run(bank, entry, idle, gap, missed, loss);
      end
      if (!missed) first_miss = gap + 1;
    end else begin
      while (!missed && gap < start + SWEEP_SEARCH) begin
        gap++;
        writeback_run(bank, entry, idle, gap, missed, loss);
      end
      if (missed) first_miss = gap;
    end
    if (first_miss < 0) begin
      fail($sformatf("writeback sweep: bank %0d entry %0d WB_IDLE %0d, no writeback seen", bank, entry, idle));
    end else begin
      start = first_miss;
    end
  endtask

  // The interface leaves the writeback cycle free, so each entry is held
  // only to a shift of exactly the change of WB_IDLE between two settings.
  // The second setting has bits 0 and 5 set, which the first has not.
  task automatic writeback_sweep();
    int        idles [2];
    int        first_miss [BANKS][16][2];
    int        start;
    bit [14:0] probes [$];
    string     line;

    idles = '{2, 35};
    sweep_fill_loss = -1;
    traffic.fetch_on        = 0;
    traffic.backend_on      = 0;
    traffic.mispredict_rate = 0.0;
    probe_config();
    for (int b = 0; b < BANKS; b++) probes.push_back(make_index(b, 0, SWEEP_PROBE_ROW, 4));
    train(probes, 1, 1);

    for (int phase = 0; phase < 2; phase++) begin
      write_banks(8'h04, 16'(idles[phase]));
      settle_config();
      start = idles[phase] + 8;
      for (int b = 0; b < BANKS; b++) begin
        line = "";
        for (int e = 0; e < 16; e++) begin
          writeback_search(b, e, idles[phase], start, first_miss[b][e][phase]);
          line = {line, $sformatf(" %0d", first_miss[b][e][phase])};
        end
        $display("writeback sweep: WB_IDLE %0d bank %0d, first gap written back per entry:%s", idles[phase], b, line);
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 16; e++) begin
        expect_equal($sformatf("writeback sweep: bank %0d entry %0d, shift from WB_IDLE %0d to %0d", b, e, idles[0],
                               idles[1]), first_miss[b][e][1] - first_miss[b][e][0], idles[1] - idles[0]);
      end
    end

    write_banks(8'h04, 16'h0010);
    settle_config();
    drain();
    check_status("writeback");
  endtask

  // ---- Retirements dropped from a full retire queue -------------------------

  // Even blocks retire two a cycle, so every cycle serves one and queues or
  // drops the other. A dropped retirement frees its block as a served one
  // does, so retiring every block once more, one a cycle, trains nothing.
  task automatic test_dropped_retirements();
    int             ids [$];
    int             edge_number;
    int             applied_delta;
    int             dropped_delta;
    bce_fetch_cycle c;
    core_inputs_t   be;
    bit [15:0]      dropped_before;
    bit [15:0]      applied_before [BANKS];

    traffic.fetch_on   = 0;
    traffic.backend_on = 0;
    for (int i = 0; i < 20; i++) begin
      int id;
      id = traffic.take_id(0);
      traffic.hold[id] = 1;
      ids.push_back(id);
      c = low_block(id, i % 4, make_index(i % 4, 3, 40 + i, 6), make_index((i + 2) % 4, 3, 40 + i, 7), 2'b11);
      present(c, edge_number);
    end
    wait_edge(edge_number + 12);
    for (int i = 0; i < 20; i += 2) begin
      be = '0;
      add_resolution(be, 0, ids[i], 0, 0);
      add_resolution(be, 1, ids[i], 1, 0);
      add_resolution(be, 2, ids[i + 1], 0, 0);
      add_resolution(be, 3, ids[i + 1], 1, 0);
      send(be, edge_number);
    end

    read_status();
    dropped_before = status_retire_dropped;
    for (int b = 0; b < BANKS; b++) applied_before[b] = status_applied[b];
    retire_status_exact = 0;
    for (int i = 0; i < 20; i += 2) begin
      send(retire_of(ids[i], ids[i + 1]), edge_number);
      traffic.expected_violations[2]++;
    end
    cycles(12);
    foreach (ids[i]) send(retire_of(ids[i], -1), edge_number);
    foreach (ids[i]) begin
      traffic.hold[ids[i]] = 0;
      traffic.release_id(ids[i]);
    end

    quiesce();
    read_status();
    applied_delta = 0;
    for (int b = 0; b < BANKS; b++) applied_delta += int'(16'(status_applied[b] - applied_before[b]));
    dropped_delta = int'(16'(status_retire_dropped - dropped_before));
    directed_checks++;
    if (dropped_delta == 0) fail("dropped retirements: none dropped");
    expect_equal("dropped retirements: updates of the served ones alone", applied_delta, 2 * (20 - dropped_delta));
    model.retires_queued  = status_queued;
    model.retires_dropped = status_retire_dropped;
    for (int b = 0; b < BANKS; b++) model.updates_applied[b] = status_applied[b] + expected_updates_dropped[b];
    retire_status_exact = 1;
    drain();
    check_status("dropped retirements");
  endtask

  // ---- Sweeps over every block id -------------------------------------------

  task automatic block_id_sweeps();
    flush_sweep();
    drop_sweep();
  endtask

  // Each block id takes a branch flush at slot 1 and then one at slot 0, with
  // no resolution, and retires in the next cycle. The tracker keeps one flag
  // set per branch, so every id must be tried. All branches aim at two
  // counters that the flushes keep at zero, so a flush that fails to mark its
  // branch mispredicted trains an increment that the next lookup answers high.
  // A branch 1 left live by a flush at slot 0 stays in the count under a
  // throttle of 1, and trains at retirement.
  task automatic flush_sweep();
    bit [14:0]      first;
    bit [14:0]      second;
    bit [3:0]       valid;
    bit [3:0]       high;
    bce_fetch_cycle probe;
    int             cases;
    int             last_cycle;
    int             edge_number;
    int             pending [$];
    first      = make_index(1, 0, 126, 9);
    second     = make_index(2, 0, 126, 10);
    cases      = 2 * BLOCKS;
    last_cycle = 18 * (cases / THREADS) + 4 * THREADS;
    traffic.fetch_on   = 0;
    traffic.backend_on = 0;

    // thread t looks up at 18 s + 4 t, flushes 12 cycles later and retires
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      bce_fetch_cycle c;
      core_inputs_t   be;
      bit             fetch;
      bit             event_due;
      fetch     = 0;
      event_due = 0;
      be        = '0;

      for (int t = 0; t < THREADS; t++) begin
        int offset;
        int number;
        int id;
        int slot;
        offset = cycle - 4 * t;
        if (offset < 0 || offset % 18 > 13) continue;
        number = THREADS * (offset / 18) + t;
        if (number >= cases) continue;
        id   = number % BLOCKS;
        slot = (number < BLOCKS) ? 1 : 0;

        if (offset % 18 == 0) begin
          if (!traffic.take_specific_id(id)) fail($sformatf("flush sweep: block %0d in use", id));
          traffic.hold[id] = 1;
          c = new();
          c.block_id[0] = id;
          c.block_id[1] = id ^ 1;
          if (slot == 0) c.aim(0, t, first, 1'($urandom), 3'd0, 8'd0);
          c.aim(1, t, second, 1'($urandom), 3'd0, 8'd0);
          fetch = 1;
        end else if (offset % 18 == 12) begin
          be        = flush_of(t, id, slot, 1'($urandom));
          event_due = 1;
        end else if (offset % 18 == 13) begin
          be        = retire_of(id, -1);
          event_due = 1;
          pending.push_back(id);
        end
      end

      if (fetch) traffic.fetch_queue.push_back(c);
      if (event_due) traffic.backend_queue.push_back(be);
      @(cycle_done);
      while (pending.size() > 0) begin
        traffic.hold[pending[0]] = 0;
        traffic.release_id(pending.pop_front());
      end
    end

    // both counters stay at zero
    cycles(8);
    probe = new();
    probe.block_id[0] = traffic.take_id(0);
    probe.block_id[1] = traffic.take_id(1);
    probe.aim(0, 0, first, 1, 3'd0, 8'd0);
    probe.aim(1, 0, second, 1, 3'd0, 8'd0);
    traffic.release_id(probe.block_id[1]);
    present(probe, edge_number);
    answer_of(edge_number, valid, high);
    expect_equal("flush sweep: counters reset by every flushed branch", high[1:0], 2'b00);
    drain();
  endtask

  // Each block id is dropped once from a full retire queue. One parity and
  // one half of the ids at a time, the targets are recorded and resolved,
  // then retire on port 1 behind port-0 retirements of ids that are not
  // valid, so the queue holds only those and every target from the fifth
  // cycle on is dropped. Retiring the targets again, one a cycle, must train
  // nothing, because a dropped retirement frees its block.
  task automatic drop_sweep();
    bce_fetch_cycle c;
    core_inputs_t   be;
    int             edge_number;
    int             applied_delta;
    bit [15:0]      queued_before;
    bit [15:0]      dropped_before;
    bit [15:0]      applied_before [BANKS];
    retire_status_exact = 0;
    traffic.fetch_on    = 0;
    traffic.backend_on  = 0;

    for (int part = 0; part < 4; part++) begin
      int targets [$];
      int fillers [$];
      for (int m = 0; m < 32; m++) begin
        targets.push_back(64 * (part / 2) + 2 * m + part % 2);
        fillers.push_back(64 * (1 - part / 2) + 2 * m + part % 2);
      end

      // record and resolve the targets
      foreach (targets[m]) begin
        if (!traffic.take_specific_id(targets[m])) fail($sformatf("drop sweep: block %0d in use", targets[m]));
        traffic.hold[targets[m]] = 1;
        c = new();
        c.block_id[0] = targets[m];
        c.block_id[1] = targets[m] ^ 1;
        c.aim(0, m % 4, make_index(m % 4, 3, 90 + m, m % 16), 1'($urandom), 3'd0, 8'd0);
        present(c, edge_number);
      end
      wait_edge(edge_number + 12);
      for (int m = 0; m < 32; m += 4) begin
        be = '0;
        for (int r = 0; r < 4; r++) add_resolution(be, r, targets[m + r], 0, 0);
        send(be, edge_number);
      end

      read_status_settled();
      queued_before  = status_queued;
      dropped_before = status_retire_dropped;
      for (int b = 0; b < BANKS; b++) applied_before[b] = status_applied[b];

      for (int i = 0; i < 36; i++) begin
        be = retire_of(fillers[i % 32], (i < 4) ? fillers[(i + 16) % 32] : targets[i - 4]);
        traffic.backend_queue.push_back(be);
        traffic.expected_violations[2]++;
      end
      while (traffic.backend_queue.size() > 0) @(cycle_done);
      cycles(8);
      foreach (targets[m]) traffic.backend_queue.push_back(retire_of(targets[m], -1));
      while (traffic.backend_queue.size() > 0) @(cycle_done);
      foreach (targets[m]) begin
        traffic.hold[targets[m]] = 0;
        traffic.release_id(targets[m]);
      end
      cycles(8);

      read_status_settled();
      applied_delta = 0;
      for (int b = 0; b < BANKS; b++) applied_delta += int'(16'(status_applied[b] - applied_before[b]));
      expect_equal($sformatf("drop sweep part %0d: retirements queued", part), 16'(status_queued - queued_before), 39);
      expect_equal($sformatf("drop sweep part %0d: retirements dropped", part),
                   16'(status_retire_dropped - dropped_before), 32);
      expect_equal($sformatf("drop sweep part %0d: updates after the drops", part), applied_delta, 0);
    end

    model.retires_queued  = status_queued;
    model.retires_dropped = status_retire_dropped;
    retire_status_exact   = 1;
    drain();
  endtask

  // ---- Run ------------------------------------------------------------------

  initial begin
    clk            = 0;
    ring_clk       = 0;
    rst_n          = 0;
    ring_rst_n     = 0;
    scan_mode      = 0;
    scan_mode_request = 0;
    drive          = '0;
    ring_in        = '0;
    errors         = 0;
    checks         = 0;
    directed_checks = 0;
    ring_checks    = 0;
    engine_on      = 0;
    ring_engine_on = 0;
    core_reset_request = 1;
    ring_reset_request = 1;
    icount_value   = '0;
    icount_random  = 0;
    ready_state    = 0;
    release_edge   = -1;
    ring_held_edge = -1;
    ready_edge     = -1;
    answered_total = 0;
    armed          = 0;
    armed_edge     = -1;
    next_tag       = 0;
    ring_release_edge = -1;
    retire_status_exact = 1;
    min_checks     = 1000;
    for (int b = 0; b < BANKS; b++) expected_updates_dropped[b] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0714;
    ring_period_ns = 10.0;
    void'($urandom(seed));
    ring_phase_ns = 1.0 + real'($urandom % 8000) / 1000.0;
    watchdog_ns   = 200000.0;

    model   = new();
    traffic = new(model);
    $display("test %s seed %0d period %0.4f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);

    run_clocks();
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0t", $realtime);
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "flush":      test_flush();
      "train":      test_train();
      "retire":     test_retire();
      "priority":   test_priority();
      "ring":       test_ring();
      "conflict": begin
        test_conflict();
        test_buffer();
        writeback_sweep();
      end
      "rules": begin
        test_rules();
        test_dropped_retirements();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    for (int r = 1; r <= 5; r++) begin
      directed_checks++;
      if (traffic.violations[r] != traffic.expected_violations[r]) begin
        fail($sformatf("interface rule %0d broken %0d times, %0d intended:%s", r, traffic.violations[r],
                       traffic.expected_violations[r], traffic.violation_text));
      end
    end
    if (model.unknown_payload_retired != 0) fail("a retirement trained from a payload the bench never wrote");
    if (model.unresolved_low_retired != 0) fail("a low-confidence branch retired unresolved");

    $display("checks %0d cycles, %0d ring words, %0d directed (minimum %0d cycles)", checks, ring_checks,
             directed_checks, min_checks);
    $display("FIGURE cycles %0d", model.edge_count);
    if (checks < min_checks) fail("too few checked cycles");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
