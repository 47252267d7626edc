// ---------------------------------------------------------------------------
// bce_ref_model.sv
// Cycle reference model of the estimator and ring
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package bce_ref_model_pkg;

  // ---- Sizes and limits -----------------------------------------------------

  localparam int THREADS  = 4;
  localparam int SLOTS    = 4;
  localparam int BLOCKS   = 128;
  localparam int COUNTERS = 32768;
  localparam int BANKS    = 4;

  // A ring write or a ring reset must reach the core within this time.
  localparam real TRANSFER_LIMIT_NS = 150.0;
  localparam real NEVER             = 1.0e18;

  localparam bit [15:0] IDENT_VALUE = 16'hBCE1;

  // Bank configuration: vote[7:0], ctr[11:8], tage[14:12], margin[22:15], wb_idle[30:23]
  localparam bit [63:0] BANK_DEFAULTS    = {33'd0, 8'h10, 8'h20, 3'd4, 4'd8, 8'hE8};
  // Tracker configuration: shift[2:0], throttle t at [3+9t +: 9]
  localparam bit [63:0] TRACKER_DEFAULTS = 64'd3;

  // ---- Port bundle ----------------------------------------------------------

  typedef struct packed {
    logic [3:0]  fe_valid;
    logic [63:0] fe_pc;
    logic [11:0] fe_tage;
    logic [31:0] fe_margin;
    logic [3:0]  fe_pred_taken;
    logic [13:0] fe_block_id;
    logic [3:0]  fe_thread;
    logic [31:0] rn_icount;
    logic [3:0]  be_res_valid;
    logic [27:0] be_res_block;
    logic [3:0]  be_res_slot;
    logic [3:0]  be_res_mispred;
    logic [1:0]  be_ret_valid;
    logic [13:0] be_ret_block;
    logic        be_flush_valid;
    logic [1:0]  be_flush_thread;
    logic [6:0]  be_flush_block;
    logic        be_flush_slot;
    logic        be_flush_taken;
    logic [1:0]  be_flush_kind;
  } core_inputs_t;

  typedef struct packed {
    bit        valid;
    bit [14:0] index;
    bit        reset;
  } update_t;

  typedef struct packed {
    bit        known;
    bit [1:0]  thread;
    bit [1:0]  valid;
    bit [1:0]  pred;
    bit [1:0]  low;
    bit [29:0] index;
  } payload_t;

  typedef struct packed {
    bit       valid;
    bit       arrived;   // a new retirement of its cycle, not one from the queue
    bit       position;  // the port position of a new retirement
    bit [6:0] id;
  } retire_t;

  // ---- Helpers --------------------------------------------------------------

  function automatic bit [14:0] hash_index(bit [15:0] pc, bit [15:0] history);
    bit [15:0] x;
    x = pc ^ {history[7:0], history[15:8]};
    return x[14:0] ^ {x[15], 14'd0};
  endfunction

  // Inverse of the hash, so a test can aim a lookup at a chosen counter
  function automatic bit [15:0] pc_for_index(bit [14:0] index, bit [15:0] history, bit top_bit);
    bit [15:0] x;
    x = {top_bit, index ^ {top_bit, 14'd0}};
    return x ^ {history[7:0], history[15:8]};
  endfunction

  function automatic bit vote(bit [63:0] cfg, bit [3:0] counter, bit [2:0] tage, bit [7:0] margin);
    bit [2:0] v;
    v[0] = counter >= cfg[11:8];
    v[1] = tage >= cfg[14:12];
    v[2] = margin >= cfg[22:15];
    return cfg[v];
  endfunction

  function automatic int bank_node(int bank);
    return (bank < 2) ? bank + 1 : bank + 2;
  endfunction

  function automatic bit [7:0] priority_order(bit [63:0] cfg, bit [31:0] icount, bit [8:0] count [THREADS],
                                              bit [1:0] pointer);
    bit [16:0] key [THREADS];
    int        rank [THREADS];
    bit [7:0]  order;
    for (int t = 0; t < THREADS; t++) begin
      key[t] = {8'(icount[8*t +: 8] >> cfg[2:0]), count[t]};
    end
    for (int t = 0; t < THREADS; t++) begin
      rank[t] = 0;
      for (int u = 0; u < THREADS; u++) begin
        if (u != t) begin
          if (key[u] < key[t]) begin
            rank[t]++;
          end else if (key[u] == key[t] && 2'(u - pointer) < 2'(t - pointer)) begin
            rank[t]++;
          end
        end
      end
    end
    order = 8'd0;
    for (int t = 0; t < THREADS; t++) begin
      order[2*rank[t] +: 2] = 2'(t);
    end
    return order;
  endfunction

  function automatic bit [3:0] throttle_bits(bit [63:0] cfg, bit [8:0] count [THREADS]);
    bit [3:0] result;
    bit [8:0] limit;
    for (int t = 0; t < THREADS; t++) begin
      limit = cfg[3 + 9*t +: 9];
      result[t] = (limit != 0) && (count[t] >= limit);
    end
    return result;
  endfunction

  // ---- Configuration seen by the core ---------------------------------------

  // The core takes each ring copy some time after the ring wrote it. Every
  // entry lists when it was written and when the core must have it.
  class bce_cfg_history;
    bit [63:0] value [$];
    real       written [$];
    real       due [$];
    int        current;

    function new(bit [63:0] initial_value);
      value.push_back(initial_value);
      written.push_back(0.0);
      due.push_back(0.0);
      current = 0;
    endfunction

    function void push(bit [63:0] new_value, real time_ns, real due_ns);
      value.push_back(new_value);
      written.push_back(time_ns);
      due.push_back(due_ns);
    endfunction

    function void set_due(int index, real due_ns);
      due[index] = due_ns;
    endfunction

    function void set_written(int index, real time_ns);
      written[index] = time_ns;
    endfunction

    function int latest();
      return value.size() - 1;
    endfunction

    function void range_at(real time_ns, output int low, output int high);
      low  = current;
      high = current;
      for (int i = current + 1; i < value.size(); i++) begin
        if (written[i] <= time_ns) high = i;
        if (due[i] <= time_ns) low = i;
      end
      if (low > high) high = low;
    endfunction

    function void settle(int index);
      if (index > current) current = index;
    endfunction

    function void jump_to_latest();
      current = value.size() - 1;
    endfunction
  endclass

  // ---- One cycle of lookups -------------------------------------------------

  class bce_lookup_group;
    int unsigned accept_edge;
    bit [3:0]    valid;
    bit [15:0]   pc [SLOTS];
    bit [2:0]    tage [SLOTS];
    bit [7:0]    margin [SLOTS];
    bit [3:0]    pred;
    bit [1:0]    present;
    bit [6:0]    block_id [2];
    bit [1:0]    thread [2];
    bit [3:0]    epoch [2];
    bit [14:0]   index [SLOTS];
    bit [15:0]   checkpoint [2];
    bit [3:0]    counter [SLOTS];
    bit [3:0]    wins;
    bit [3:0]    observed_high;
    real         use_time;
  endclass

  // ---- Reference model ------------------------------------------------------

  class bce_ref_model;

    // clk reset pipeline
    bit          sync1, sync2, distribution, local_ok;
    bit          in_reset;
    int unsigned edge_count;

    // top
    bit [15:0]   history [THREADS];
    bit [3:0]    top_epoch [THREADS];
    bce_lookup_group pipe [$];
    update_t     train_reg [SLOTS];

    // banks
    bit [3:0]    counter_table [COUNTERS];
    int unsigned updates_applied [BANKS];
    int unsigned lookups_lost [BANKS];
    int unsigned fill_losses_needed [BANKS];
    int unsigned lookups_answered;

    // tracker block and branch state
    bit          block_valid [BLOCKS];
    bit [1:0]    block_thread [BLOCKS];
    bit [7:0]    block_seq [BLOCKS];
    bit [15:0]   block_checkpoint [BLOCKS];
    bit [1:0]    branch_valid [BLOCKS];
    bit [1:0]    branch_pred [BLOCKS];
    bit [1:0]    live [BLOCKS];
    bit [1:0]    low [BLOCKS];
    bit [1:0]    resolved [BLOCKS];
    bit [1:0]    mispredicted [BLOCKS];
    payload_t    payload [BLOCKS];
    bit [3:0]    tracker_epoch [THREADS];
    bit [7:0]    allocation [4];
    core_inputs_t be_delay [2];
    bit [1:0]    be_accepted;
    retire_t     retire_queue [$];
    retire_t     served [$];
    payload_t    served_payload [$];
    update_t     update_reg [SLOTS];
    bit          repair_valid;
    bit [1:0]    repair_thread;
    bit [15:0]   repair_history;
    bit [8:0]    count_middle [THREADS];
    bit [8:0]    count_reg [THREADS];
    bit [31:0]   icount_reg;
    bit [1:0]    pointer;
    int unsigned retires_queued;
    int unsigned retires_dropped;
    int unsigned unresolved_low_retired;
    int unsigned unknown_payload_retired;

    // inputs of the order and throttle registered at the last edge
    bit          order_from_reset;
    bit [31:0]   order_icount;
    bit [8:0]    order_count [THREADS];
    bit [1:0]    order_pointer;
    real         order_time;

    // events of the last edge, for the testbench
    int          recorded_ids [$];
    int          dropped_ids [$];
    int          squashed_ids [$];
    int          queue_dropped [$];
    int          flush_applied_thread;

    // ring
    bit          ring_sync1, ring_sync2, ring_distribution, ring_local_ok;
    bit          ring_in_reset;
    int unsigned ring_edge_count;
    bit [15:0]   node_out [6];
    bit [15:0]   node_mask [6];
    bit          expect_data [6];
    bit          addressed [6];
    bit          is_write [6];
    bit [7:0]    node_addr [6];
    bit [15:0]   scratch;
    bit [63:0]   bank_cfg [BANKS];
    bit [63:0]   tracker_cfg;
    bce_cfg_history bank_seen [BANKS];
    bce_cfg_history tracker_seen;
    int          reset_entry_bank [BANKS];
    int          reset_entry_tracker;
    bit          reset_due_pending;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        bank_cfg[b]  = BANK_DEFAULTS;
        bank_seen[b] = new(BANK_DEFAULTS);
      end
      tracker_cfg  = TRACKER_DEFAULTS;
      tracker_seen = new(TRACKER_DEFAULTS);
      for (int b = 0; b < BANKS; b++) reset_entry_bank[b] = -1;
      reset_entry_tracker = -1;
      reset_due_pending   = 0;
      for (int i = 0; i < BLOCKS; i++) payload[i] = '0;
      core_reset_state();
      ring_reset_state();
      sync1 = 0; sync2 = 0; distribution = 0; local_ok = 0;
      ring_sync1 = 0; ring_sync2 = 0; ring_distribution = 0; ring_local_ok = 0;
      edge_count = 0;
      ring_edge_count = 0;
    endfunction

    // ---- Core reset ---------------------------------------------------------

    function void core_reset_state();
      in_reset = 1;
      for (int t = 0; t < THREADS; t++) begin
        history[t]       = '0;
        top_epoch[t]     = '0;
        tracker_epoch[t] = '0;
        count_middle[t]  = '0;
        count_reg[t]     = '0;
        order_count[t]   = '0;
      end
      pipe.delete();
      for (int s = 0; s < SLOTS; s++) begin
        train_reg[s]  = '0;
        update_reg[s] = '0;
      end
      for (int i = 0; i < COUNTERS; i++) counter_table[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        updates_applied[b]    = 0;
        lookups_lost[b]       = 0;
        fill_losses_needed[b] = 0;
      end
      for (int i = 0; i < BLOCKS; i++) begin
        block_valid[i]      = 0;
        block_thread[i]     = '0;
        block_seq[i]        = '0;
        block_checkpoint[i] = '0;
        branch_valid[i]     = '0;
        branch_pred[i]      = '0;
        live[i]             = '0;
        low[i]              = '0;
        resolved[i]         = '0;
        mispredicted[i]     = '0;
      end
      foreach (allocation[t]) allocation[t] = '0;
      for (int d = 0; d < 2; d++) be_delay[d] = '0;
      be_accepted = '0;
      retire_queue.delete();
      queue_dropped.delete();
      served.delete();
      served_payload.delete();
      repair_valid     = 0;
      repair_thread    = '0;
      repair_history   = '0;
      icount_reg       = '0;
      pointer          = '0;
      retires_queued   = 0;
      retires_dropped  = 0;
      lookups_answered = 0;
      order_from_reset = 1;
      order_icount     = '0;
      order_pointer    = '0;
      for (int b = 0; b < BANKS; b++) bank_seen[b].jump_to_latest();
      tracker_seen.jump_to_latest();
    endfunction

    // ---- History as the next lookups will hash it ---------------------------

    function bit [15:0] next_history(int thread);
      bit [15:0] h;
      bce_lookup_group g;
      if (repair_valid && repair_thread == thread) return repair_history;
      h = history[thread];
      g = group_at(edge_count);
      if (g != null) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (g.valid[s] && g.thread[s/2] == thread) h = {h[14:0], g.pred[s]};
        end
      end
      return h;
    endfunction

    function bce_lookup_group group_at(int unsigned accept_edge);
      foreach (pipe[i]) begin
        if (pipe[i].accept_edge == accept_edge) return pipe[i];
      end
      return null;
    endfunction

    function void count_now(output bit [8:0] count [THREADS]);
      for (int t = 0; t < THREADS; t++) count[t] = '0;
      for (int i = 0; i < BLOCKS; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (live[i][k] && low[i][k] && !resolved[i][k]) count[block_thread[i]]++;
        end
      end
    endfunction

    // ---- One rising edge of clk ---------------------------------------------

    function void step(core_inputs_t in, bit raw_rst_n, bit scan_mode, bit ready_seen, real edge_time);
      bit             reset_now;
      bit [8:0]       count_before [THREADS];
      update_t        new_updates [SLOTS];
      bce_lookup_group g;
      bit [3:0]       epoch_before [THREADS];
      bit [3:0]       epoch_after [THREADS];
      bit             flush_applies;
      bit [7:0]       flush_restart;
      bit [1:0]       flush_live;
      bit [1:0]       flush_actual;
      core_inputs_t   be_now;
      bit             be_now_valid;
      bit [1:0]       pair_held;
      int             pair [2];

      edge_count++;
      recorded_ids.delete();
      dropped_ids.delete();
      squashed_ids.delete();
      flush_applied_thread = -1;

      // reset pipeline: synchronizer, distribution and local registers. In scan
      // mode the synchronizer output follows the port.
      reset_now    = !local_ok;
      local_ok     = distribution;
      distribution = scan_mode ? raw_rst_n : (raw_rst_n ? sync2 : 1'b0);
      sync2        = raw_rst_n ? sync1 : 1'b0;
      sync1        = raw_rst_n;
      if (reset_now) begin
        core_reset_state();
        return;
      end
      in_reset = 0;

      count_now(count_before);
      be_now       = be_delay[1];
      be_now_valid = be_accepted[1];

      // a flush applies when its block is valid and of its thread
      flush_applies = 0;
      epoch_after   = tracker_epoch;
      flush_restart = '0;
      if (be_now_valid && be_now.be_flush_valid) begin
        int fb;
        fb = be_now.be_flush_block;
        flush_applies = block_valid[fb] && block_thread[fb] == be_now.be_flush_thread;
        if (flush_applies) begin
          epoch_after[be_now.be_flush_thread] = epoch_after[be_now.be_flush_thread] + 4'd1;
          flush_restart = block_seq[fb] + 8'(!(be_now.be_flush_kind == 2'd1 && be_now.be_flush_slot == 1'b0));
          flush_live    = live[fb];
          flush_actual  = branch_pred[fb] ^ mispredicted[fb];
        end
      end

      // retirement flags snapshot and training registers
      foreach (new_updates[s]) new_updates[s] = '0;
      // update pairs (interface 5.3): a new retirement takes the pair of its
      // position, one from the queue the pair that no new one holds, pair 0 first
      pair_held = '0;
      foreach (served[i]) if (served[i].arrived) pair_held[served[i].position] = 1;
      foreach (served[i]) begin
        if (served[i].arrived) begin
          pair[i] = served[i].position;
        end else begin
          pair[i] = pair_held[0] ? 1 : 0;
          pair_held[pair[i]] = 1;
        end
      end
      foreach (served[i]) begin
        int       id;
        payload_t word;
        id   = served[i].id;
        word = served_payload[i];
        if (block_valid[id]) begin
          if (!word.known) unknown_payload_retired++;
          for (int k = 0; k < 2; k++) begin
            if (word.valid[k] && live[id][k]) begin
              new_updates[2*pair[i] + k].valid = 1;
              new_updates[2*pair[i] + k].index = word.index[15*k +: 15];
              new_updates[2*pair[i] + k].reset = mispredicted[id][k];
            end
            if (live[id][k] && low[id][k] && !resolved[id][k]) unresolved_low_retired++;
            live[id][k] = 0;
          end
          block_valid[id] = 0;
        end
      end
      foreach (queue_dropped[i]) block_valid[queue_dropped[i]] = 0;
      queue_dropped.delete();
      served.delete();
      served_payload.delete();

      // retirement service: one payload read per array, strictly in order
      begin
        retire_t  candidates [$];
        int       waiting;
        bit [1:0] array_used;
        bit       blocked;
        candidates = retire_queue;
        waiting    = retire_queue.size();
        retire_queue.delete();
        if (be_now_valid) begin
          for (int r = 0; r < 2; r++) begin
            if (be_now.be_ret_valid[r]) begin
              retire_t entry;
              entry.valid    = 1;
              entry.arrived  = 1;
              entry.position = r[0];
              entry.id       = be_now.be_ret_block[7*r +: 7];
              candidates.push_back(entry);
            end
          end
        end
        array_used = '0;
        blocked    = 0;
        foreach (candidates[i]) begin
          retire_t entry;
          entry = candidates[i];
          if (!blocked && !array_used[entry.id[0]]) begin
            array_used[entry.id[0]] = 1;
            served.push_back(entry);
            served_payload.push_back(payload[entry.id]);
          end else begin
            blocked       = 1;
            entry.arrived = 0;
            if (i < waiting) begin
              retire_queue.push_back(entry);
            end else if (retire_queue.size() < 4) begin
              retire_queue.push_back(entry);
              retires_queued++;
            end else begin
              retires_dropped++;
              queue_dropped.push_back(entry.id);
            end
          end
        end
      end

      // bank read of lookups in the bank input register
      g = group_at(edge_count - 2);
      if (g != null) bank_read(g, edge_time);

      // training updates reach the banks
      for (int s = 0; s < SLOTS; s++) begin
        if (train_reg[s].valid) begin
          int idx;
          idx = train_reg[s].index;
          if (train_reg[s].reset) counter_table[idx] = '0;
          else if (counter_table[idx] != 4'd15) counter_table[idx] = counter_table[idx] + 4'd1;
          updates_applied[idx % BANKS]++;
        end
      end
      train_reg  = update_reg;
      update_reg = new_updates;

      // hash of the lookups in the input register
      epoch_before = top_epoch;
      g = group_at(edge_count - 1);
      if (g != null) hash_group(g);

      // history and epoch update in the top
      for (int t = 0; t < THREADS; t++) begin
        if (repair_valid && repair_thread == t) begin
          history[t]   = repair_history;
          top_epoch[t] = top_epoch[t] + 4'd1;
        end else if (g != null) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (g.valid[s] && g.thread[s/2] == t) history[t] = {history[t][14:0], g.pred[s]};
          end
        end
      end

      // input register
      if (ready_seen && in.fe_valid != 4'd0) begin
        bce_lookup_group n;
        n = new();
        n.accept_edge = edge_count;
        n.valid       = in.fe_valid;
        n.pred        = in.fe_pred_taken;
        for (int s = 0; s < SLOTS; s++) begin
          n.pc[s]     = in.fe_pc[16*s +: 16];
          n.tage[s]   = in.fe_tage[3*s +: 3];
          n.margin[s] = in.fe_margin[8*s +: 8];
        end
        for (int b = 0; b < 2; b++) begin
          n.present[b]  = in.fe_valid[2*b] | in.fe_valid[2*b + 1];
          n.block_id[b] = in.fe_block_id[7*b +: 7];
          n.thread[b]   = in.fe_thread[2*b +: 2];
          n.epoch[b]    = epoch_before[n.thread[b]];
        end
        pipe.push_back(n);
      end

      // tracker: record, resolution, flush in that order. The flush sets its
      // thread's counter back first, so a block recorded at its edge numbers on
      // from there.
      if (flush_applies) allocation[be_now.be_flush_thread] = flush_restart;
      g = group_at(edge_count - 8);
      if (g != null) record_group(g, epoch_after);

      if (be_now_valid) begin
        for (int r = 0; r < 4; r++) begin
          if (be_now.be_res_valid[r]) begin
            int id;
            int k;
            id = be_now.be_res_block[7*r +: 7];
            k  = be_now.be_res_slot[r];
            if (block_valid[id] && live[id][k]) begin
              resolved[id][k] = 1;
              if (be_now.be_res_mispred[r]) mispredicted[id][k] = 1;
            end
          end
        end
      end

      repair_valid = 0;
      if (flush_applies) flush_block(be_now, flush_live, flush_actual);
      tracker_epoch = epoch_after;

      // count registers, order and throttle inputs
      order_from_reset = 0;
      order_icount     = icount_reg;
      order_count      = count_reg;
      order_pointer    = pointer;
      order_time       = edge_time;
      count_reg        = count_middle;
      count_middle     = count_before;
      icount_reg       = in.rn_icount;
      pointer          = pointer + 2'd1;

      // east port register and tracker input register
      be_delay[1]    = be_delay[0];
      be_accepted[1] = be_accepted[0];
      be_delay[0]    = in;
      be_accepted[0] = ready_seen;

      while (pipe.size() > 0 && edge_count - pipe[0].accept_edge >= 8) void'(pipe.pop_front());
    endfunction

    function void hash_group(bce_lookup_group g);
      for (int s = 0; s < SLOTS; s++) begin
        g.index[s] = hash_index(g.pc[s], history[g.thread[s/2]]);
      end
      for (int b = 0; b < 2; b++) begin
        bit [15:0] h;
        h = history[g.thread[b]];
        if (b == 1 && g.present[0] && g.thread[0] == g.thread[1]) begin
          for (int s = 0; s < 2; s++) begin
            if (g.valid[s]) h = {h[14:0], g.pred[s]};
          end
        end
        g.checkpoint[b] = h;
      end
    endfunction

    function void bank_read(bce_lookup_group g, real edge_time);
      g.use_time = edge_time;
      g.wins     = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (g.valid[s]) begin
          int first;
          g.counter[s] = counter_table[g.index[s]];
          first = -1;
          for (int o = 0; o < SLOTS; o++) begin
            if (first < 0 && g.valid[o] && g.index[o][3:0] == g.index[s][3:0]) first = o;
          end
          g.wins[s] = g.index[first][10:4] == g.index[s][10:4];
          if (!g.wins[s]) lookups_lost[g.index[s][1:0]]++;
        end
      end
    endfunction

    function void record_group(bce_lookup_group g, bit [3:0] epoch_after [THREADS]);
      bit recorded [2];
      for (int b = 0; b < 2; b++) begin
        int id;
        recorded[b] = 0;
        if (!g.present[b]) continue;
        id = g.block_id[b];
        if (g.epoch[b] != epoch_after[g.thread[b]]) begin
          dropped_ids.push_back(id);
          continue;
        end
        recorded[b]          = 1;
        block_valid[id]      = 1;
        block_thread[id]     = g.thread[b];
        block_seq[id]        = allocation[g.thread[b]];
        allocation[g.thread[b]] = allocation[g.thread[b]] + 8'd1;
        block_checkpoint[id] = g.checkpoint[b];
        for (int k = 0; k < 2; k++) begin
          branch_valid[id][k] = g.valid[2*b + k];
          branch_pred[id][k]  = g.pred[2*b + k];
          live[id][k]         = g.valid[2*b + k];
          low[id][k]          = !g.observed_high[2*b + k];
        end
        resolved[id]     = '0;
        mispredicted[id] = '0;
        recorded_ids.push_back(id);
      end
      for (int b = 0; b < 2; b++) begin
        int       id;
        payload_t word;
        if (!recorded[b]) continue;
        // Two records on one payload array in one cycle: block 1 loses its write
        if (b == 1 && recorded[0] && g.block_id[0][0] == g.block_id[1][0]) continue;
        id         = g.block_id[b];
        word.known = 1;
        word.thread = g.thread[b];
        for (int k = 0; k < 2; k++) begin
          word.valid[k]          = g.valid[2*b + k];
          word.pred[k]           = g.pred[2*b + k];
          word.low[k]            = !g.observed_high[2*b + k];
          word.index[15*k +: 15] = g.index[2*b + k];
        end
        payload[id] = word;
      end
    endfunction

    function bit recorded_now(int id);
      foreach (recorded_ids[i]) begin
        if (recorded_ids[i] == id) return 1;
      end
      return 0;
    endfunction

    // The repair reads the kept branches as they stood before the edge, as the
    // validity of the block is judged, so a resolution at the same edge is
    // not in it.
    function void flush_block(core_inputs_t be, bit [1:0] kept_live, bit [1:0] direction);
      int        fb;
      int        fs;
      bit [1:0]  ft;
      bit [1:0]  kind;
      bit [15:0] h;
      fb   = be.be_flush_block;
      fs   = be.be_flush_slot;
      ft   = be.be_flush_thread;
      kind = be.be_flush_kind;
      for (int x = 0; x < BLOCKS; x++) begin
        bit [7:0] distance;
        distance = block_seq[x] - block_seq[fb];
        if (x != fb && block_valid[x] && block_thread[x] == ft && distance >= 1 && distance <= 127 &&
            !recorded_now(x)) begin
          block_valid[x] = 0;
          live[x]        = '0;
          squashed_ids.push_back(x);
        end
      end

      h = block_checkpoint[fb];
      case (kind)
        2'd0: begin
          if (fs == 0) live[fb][1] = 0;
          resolved[fb][fs]     = 1;
          mispredicted[fb][fs] = 1;
          if (fs == 1 && branch_valid[fb][0]) h = {h[14:0], direction[0]};
          h = {h[14:0], be.be_flush_taken};
        end
        2'd1: begin
          if (fs == 0) begin
            block_valid[fb] = 0;
            live[fb]        = '0;
            squashed_ids.push_back(fb);
          end else begin
            if (kept_live[0]) h = {h[14:0], direction[0]};
            live[fb][1] = 0;
          end
        end
        default: begin
          if (kept_live[0]) h = {h[14:0], direction[0]};
          if (kept_live[1]) h = {h[14:0], direction[1]};
        end
      endcase
      repair_valid         = 1;
      repair_thread        = ft;
      repair_history       = h;
      flush_applied_thread = ft;
    endfunction

    // ---- Expected outputs after the last edge -------------------------------

    function bce_lookup_group output_group();
      if (in_reset) return null;
      return group_at(edge_count - 6);
    endfunction

    // Checks one cycle of answers. A lookup may lose to an urgent fill of its
    // array, in which case only lookups naming the fill's row win.
    function bit check_answers(bce_lookup_group g, bit [3:0] seen_high, output string message);
      bit ok_bank [BANKS];
      message = "";
      g.observed_high = seen_high;
      lookups_answered += $countones(g.valid);
      for (int b = 0; b < BANKS; b++) begin
        int low_index, high_index, chosen;
        int best_losses;
        if (!bank_has_lookups(g, b)) continue;
        bank_seen[b].range_at(g.use_time, low_index, high_index);
        chosen      = -1;
        best_losses = 0;
        for (int c = low_index; c <= high_index; c++) begin
          int losses;
          if (bank_matches(g, b, bank_seen[b].value[c], seen_high, losses)) begin
            if (chosen < 0) begin
              chosen      = c;
              best_losses = losses;
            end else if (losses < best_losses) begin
              best_losses = losses;
            end
          end
        end
        if (chosen < 0) begin
          message = {message, describe_bank(g, b, seen_high, low_index, high_index)};
        end else begin
          bank_seen[b].settle(chosen);
          fill_losses_needed[b] += best_losses;
        end
      end
      return message == "";
    endfunction

    function bit bank_has_lookups(bce_lookup_group g, int b);
      for (int s = 0; s < SLOTS; s++) begin
        if (g.valid[s] && g.index[s][1:0] == b) return 1;
      end
      return 0;
    endfunction

    function bit bank_matches(bce_lookup_group g, int b, bit [63:0] cfg, bit [3:0] seen_high, output int losses);
      losses = 0;
      for (int a = 0; a < 4; a++) begin
        bit [3:0] in_array;
        bit [3:0] high;
        bit       matched;
        int       best;
        in_array = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (g.valid[s] && g.index[s][1:0] == b && g.index[s][3:2] == a) begin
            in_array[s] = 1;
            high[s]     = vote(cfg, g.counter[s], g.tage[s], g.margin[s]);
          end else begin
            high[s] = 0;
          end
        end
        if (in_array == '0) continue;
        matched = 1;
        for (int s = 0; s < SLOTS; s++) begin
          if (in_array[s] && seen_high[s] != (high[s] & g.wins[s])) matched = 0;
        end
        if (matched) continue;

        // urgent fill of some row, or of a row no lookup names
        best = -1;
        for (int f = -1; f < SLOTS; f++) begin
          bit fits;
          int lost;
          if (f >= 0 && !in_array[f]) continue;
          fits = 1;
          lost = 0;
          for (int s = 0; s < SLOTS; s++) begin
            bit names_fill;
            if (!in_array[s]) continue;
            names_fill = f >= 0 && g.index[s][10:4] == g.index[f][10:4];
            if (!names_fill) lost++;
            if (seen_high[s] != (high[s] & names_fill)) fits = 0;
          end
          if (fits && (best < 0 || lost < best)) best = lost;
        end
        if (best < 0) return 0;
        losses += best;
      end
      return 1;
    endfunction

    function string describe_bank(bce_lookup_group g, int b, bit [3:0] seen_high, int low_index, int high_index);
      string text;
      text = $sformatf("bank %0d (lookups sampled at edge %0d):", b, g.accept_edge);
      for (int s = 0; s < SLOTS; s++) begin
        if (g.valid[s] && g.index[s][1:0] == b) begin
          text = {text, $sformatf(" slot %0d index %04h counter %0d tage %0d margin %0d wins %0b seen %0b;",
                                  s, g.index[s], g.counter[s], g.tage[s], g.margin[s], g.wins[s], seen_high[s])};
        end
      end
      for (int c = low_index; c <= high_index; c++) begin
        bit [63:0] cfg;
        cfg  = bank_seen[b].value[c];
        text = {text, $sformatf(" config vote %02h ctr %0d tage %0d margin %0d expects", cfg[7:0], cfg[11:8],
                                cfg[14:12], cfg[22:15])};
        for (int s = 0; s < SLOTS; s++) begin
          if (g.valid[s] && g.index[s][1:0] == b) begin
            text = {text, $sformatf(" %0b", vote(cfg, g.counter[s], g.tage[s], g.margin[s]) & g.wins[s])};
          end
        end
        text = {text, ";"};
      end
      return text;
    endfunction

    function bit check_order(bit [7:0] seen_order, bit [3:0] seen_throttle, output string message);
      int low_index, high_index;
      int chosen;
      message = "";
      if (order_from_reset) begin
        if (seen_order != 8'hE4 || seen_throttle != 4'd0) begin
          message = $sformatf("order %02h throttle %01h in reset, expected e4 0", seen_order, seen_throttle);
        end
        return message == "";
      end
      tracker_seen.range_at(order_time, low_index, high_index);
      chosen = -1;
      for (int c = low_index; c <= high_index; c++) begin
        bit [63:0] cfg;
        cfg = tracker_seen.value[c];
        if (chosen < 0 && priority_order(cfg, order_icount, order_count, order_pointer) == seen_order &&
            throttle_bits(cfg, order_count) == seen_throttle) begin
          chosen = c;
        end
      end
      if (chosen < 0) begin
        message = $sformatf("order %02h throttle %01h; icount %08h counts %0d %0d %0d %0d pointer %0d;", seen_order,
                            seen_throttle, order_icount, order_count[0], order_count[1], order_count[2],
                            order_count[3], order_pointer);
        for (int c = low_index; c <= high_index; c++) begin
          bit [63:0] cfg;
          cfg = tracker_seen.value[c];
          message = {message, $sformatf(" shift %0d expects order %02h throttle %01h;", cfg[2:0],
                                        priority_order(cfg, order_icount, order_count, order_pointer),
                                        throttle_bits(cfg, order_count))};
        end
      end else begin
        tracker_seen.settle(chosen);
      end
      return message == "";
    endfunction

    // ---- Register ring ------------------------------------------------------

    function void ring_reset_state();
      ring_in_reset = 1;
      for (int j = 0; j < 6; j++) begin
        node_out[j]    = '0;
        node_mask[j]   = 16'hFFFF;
        expect_data[j] = 0;
        addressed[j]   = 0;
        is_write[j]    = 0;
        node_addr[j]   = '0;
      end
      scratch = '0;
    endfunction

    function void ring_step(bit [15:0] word_in, bit raw_rst_n, bit scan_mode, real edge_time);
      bit reset_now;
      ring_edge_count++;
      reset_now         = !ring_local_ok;
      ring_local_ok     = ring_distribution;
      ring_distribution = scan_mode ? raw_rst_n : (raw_rst_n ? ring_sync2 : 1'b0);
      ring_sync2        = raw_rst_n ? ring_sync1 : 1'b0;
      ring_sync1        = raw_rst_n;
      if (reset_now) begin
        if (!ring_in_reset || !reset_due_pending) begin
          // registers return to defaults, and the core is told after release
          for (int b = 0; b < BANKS; b++) begin
            bank_cfg[b] = BANK_DEFAULTS;
            bank_seen[b].push(BANK_DEFAULTS, NEVER, NEVER);
            reset_entry_bank[b] = bank_seen[b].latest();
          end
          tracker_cfg = TRACKER_DEFAULTS;
          tracker_seen.push(TRACKER_DEFAULTS, NEVER, NEVER);
          reset_entry_tracker = tracker_seen.latest();
          reset_due_pending   = 1;
        end
        ring_reset_state();
        return;
      end
      // The held words keep their values through a ring reset, so the core
      // can take the defaults only from the first running edge on.
      if (reset_due_pending) begin
        for (int b = 0; b < BANKS; b++) begin
          if (reset_entry_bank[b] <= bank_seen[b].latest() && reset_entry_bank[b] >= 0) begin
            bank_seen[b].set_written(reset_entry_bank[b], edge_time);
            bank_seen[b].set_due(reset_entry_bank[b], edge_time + TRANSFER_LIMIT_NS);
          end
        end
        if (reset_entry_tracker >= 0) begin
          tracker_seen.set_written(reset_entry_tracker, edge_time);
          tracker_seen.set_due(reset_entry_tracker, edge_time + TRANSFER_LIMIT_NS);
        end
        reset_due_pending = 0;
      end
      ring_in_reset = 0;
      for (int j = 5; j >= 0; j--) begin
        bit [15:0] w;
        bit [15:0] m;
        w = (j == 0) ? word_in : node_out[j-1];
        m = (j == 0) ? 16'hFFFF : node_mask[j-1];
        node_pass(j, w, m, edge_time);
      end
    endfunction

    function void node_pass(int j, bit [15:0] w, bit [15:0] m, real edge_time);
      if (expect_data[j]) begin
        expect_data[j] = 0;
        if (addressed[j]) begin
          addressed[j] = 0;
          if (is_write[j]) begin
            register_write(j, node_addr[j], w, edge_time);
          end else begin
            bit known;
            w = register_read(j, node_addr[j], known);
            m = known ? 16'hFFFF : 16'h0000;
          end
        end
      end else if (w[15]) begin
        expect_data[j] = 1;
        addressed[j]   = w[13:11] == j;
        if (addressed[j]) begin
          is_write[j]  = w[14];
          node_addr[j] = w[7:0];
          w[10]        = 1;
        end
      end
      node_out[j]  = w;
      node_mask[j] = m;
    endfunction

    function void register_write(int node, bit [7:0] addr, bit [15:0] data, real edge_time);
      if (node == 0) begin
        if (addr == 8'h01) scratch = data;
      end else if (node == 3) begin
        bit [63:0] cfg;
        cfg = tracker_cfg;
        if (addr == 8'h00) cfg[2:0] = data[2:0];
        else if (addr >= 8'h01 && addr <= 8'h04) cfg[3 + 9*(addr - 1) +: 9] = data[8:0];
        else return;
        tracker_cfg = cfg;
        tracker_seen.push(cfg, edge_time, edge_time + TRANSFER_LIMIT_NS);
      end else begin
        int        b;
        bit [63:0] cfg;
        b   = (node < 3) ? node - 1 : node - 2;
        cfg = bank_cfg[b];
        case (addr)
          8'h00:   cfg[7:0]   = data[7:0];
          8'h01:   cfg[11:8]  = data[3:0];
          8'h02:   cfg[14:12] = data[2:0];
          8'h03:   cfg[22:15] = data[7:0];
          8'h04:   cfg[30:23] = data[7:0];
          default: return;
        endcase
        bank_cfg[b] = cfg;
        bank_seen[b].push(cfg, edge_time, edge_time + TRANSFER_LIMIT_NS);
      end
    endfunction

    virtual function bit [15:0] register_read(int node, bit [7:0] addr, output bit known);
      known = 1;
      if (node == 0) begin
        if (addr == 8'h00) return IDENT_VALUE;
        if (addr == 8'h01) return scratch;
        return '0;
      end
      if (node == 3) begin
        if (addr == 8'h00) return {13'd0, tracker_cfg[2:0]};
        if (addr >= 8'h01 && addr <= 8'h04) return {7'd0, tracker_cfg[3 + 9*(addr - 1) +: 9]};
        if (addr == 8'h10 || addr == 8'h11 || (addr >= 8'h20 && addr <= 8'h23)) begin
          known = 0;
          return '0;
        end
        return '0;
      end
      if (node > 5) return '0;
      begin
        int        b;
        bit [63:0] cfg;
        b   = (node < 3) ? node - 1 : node - 2;
        cfg = bank_cfg[b];
        case (addr)
          8'h00:   return {8'd0, cfg[7:0]};
          8'h01:   return {12'd0, cfg[11:8]};
          8'h02:   return {13'd0, cfg[14:12]};
          8'h03:   return {8'd0, cfg[22:15]};
          8'h04:   return {8'd0, cfg[30:23]};
          8'h10, 8'h11, 8'h12, 8'h13: begin
            known = 0;
            return '0;
          end
          default: return '0;
        endcase
      end
    endfunction

    function bit [15:0] ring_expected(output bit [15:0] mask);
      mask = ring_in_reset ? 16'hFFFF : node_mask[5];
      return ring_in_reset ? 16'h0000 : node_out[5];
    endfunction

  endclass

endpackage
