// ---------------------------------------------------------------------------
// bce_traffic.sv
// Fetch and back-end traffic with interface rule checks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package bce_traffic_pkg;

  import bce_ref_model_pkg::*;

  typedef enum int {ID_FREE, ID_TAKEN, ID_ISSUED, ID_RECORDED} id_state_t;

  // ---- One directed cycle of lookups ----------------------------------------

  class bce_fetch_cycle;
    bit [3:0]  valid;
    bit [3:0]  aimed;
    bit [14:0] index [SLOTS];
    bit [15:0] pc [SLOTS];
    bit [2:0]  tage [SLOTS];
    bit [7:0]  margin [SLOTS];
    bit [3:0]  pred;
    int        block_id [2];
    int        thread [2];

    function new();
      valid = '0;
      aimed = '0;
      pred  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        index[s]  = '0;
        pc[s]     = '0;
        tage[s]   = '0;
        margin[s] = '0;
      end
      block_id[0] = 0;
      block_id[1] = 1;
      thread[0]   = 0;
      thread[1]   = 0;
    endfunction

    function void aim(int slot, int thread_of_slot, bit [14:0] target, bit taken, bit [2:0] tage_value,
                      bit [7:0] margin_value);
      valid[slot]  = 1;
      aimed[slot]  = 1;
      index[slot]  = target;
      pred[slot]   = taken;
      tage[slot]   = tage_value;
      margin[slot] = margin_value;
      thread[slot/2] = thread_of_slot;
    endfunction
  endclass

  // ---- Traffic --------------------------------------------------------------

  class bce_traffic;

    bce_ref_model model;

    // fetch knobs
    bit          fetch_on;
    bit          full_rate;
    real         block_rate;
    real         both_branches_rate;
    real         aim_rate;
    bit [14:0]   aim_set [$];
    bit          use_priority;
    real         same_thread_rate;
    int          tage_low, tage_high;
    int          margin_low, margin_high;
    bit          ignore_ready;

    // back-end knobs
    bit          backend_on;
    bit          retire_on;
    bit          resolve_on;
    real         mispredict_rate;
    real         flush_rate;
    bit          flush_second_only;
    bit          flush_any_kind;
    int          flush_floor;
    int          retire_age;
    int          resolve_delay;
    int          resolve_spread;
    bit          retire_pairs_only;
    bit          retire_odd_first;

    // directed traffic
    bce_fetch_cycle fetch_queue [$];
    core_inputs_t   backend_queue [$];

    // block bookkeeping
    id_state_t   state [BLOCKS];
    bit          hold [BLOCKS];
    int          thread_of [BLOCKS];
    int          issued_edge [BLOCKS];
    bit [1:0]    branches_of [BLOCKS];
    bit [1:0]    to_resolve [BLOCKS];
    int          free_ids [2][$];
    int          resolve_id [$];
    int          resolve_slot [$];
    int          resolve_due [$];
    int          last_flush_sent;
    bit [7:0]    seen_order;

    // interface rules
    int          last_lookup [BLOCKS];
    bit          busy [BLOCKS];
    int          flush_edge [THREADS];
    int          flushed_issue [THREADS];
    int          violations [6];
    int          expected_violations [6];
    int          retired_blocks;
    int          retire_cycles_full;
    string       violation_text;

    function new(bce_ref_model shared_model);
      model = shared_model;
      fetch_on           = 0;
      full_rate          = 0;
      block_rate         = 0.8;
      both_branches_rate = 0.8;
      aim_rate           = 0.0;
      use_priority       = 0;
      same_thread_rate   = 0.3;
      tage_low           = 0;
      tage_high          = 7;
      margin_low         = 0;
      margin_high        = 80;
      ignore_ready       = 0;
      backend_on         = 0;
      retire_on          = 1;
      resolve_on         = 1;
      mispredict_rate    = 0.15;
      flush_rate         = 0.0;
      flush_second_only  = 0;
      flush_any_kind     = 0;
      flush_floor        = 0;
      retire_age         = 16;
      resolve_delay      = 12;
      resolve_spread     = 0;
      retire_pairs_only  = 0;
      retire_odd_first   = 0;
      seen_order         = 8'hE4;
      for (int r = 0; r < 6; r++) begin
        violations[r]          = 0;
        expected_violations[r] = 0;
      end
      violation_text     = "";
      retired_blocks     = 0;
      retire_cycles_full = 0;
      core_reset();
    endfunction

    // ---- Random helpers -----------------------------------------------------

    function bit chance(real rate);
      return real'($urandom % 100000) < rate * 100000.0;
    endfunction

    function int pick(int low_value, int high_value);
      if (high_value <= low_value) return low_value;
      return low_value + int'($urandom % (high_value - low_value + 1));
    endfunction

    // ---- Reset of the bookkeeping with the core -----------------------------

    function void core_reset();
      free_ids[0].delete();
      free_ids[1].delete();
      for (int i = 0; i < BLOCKS; i++) begin
        state[i]       = ID_FREE;
        hold[i]        = 0;
        thread_of[i]   = 0;
        issued_edge[i] = 0;
        branches_of[i] = '0;
        to_resolve[i]  = '0;
        last_lookup[i] = -1;
        busy[i]        = 0;
        free_ids[i % 2].push_back(i);
      end
      resolve_id.delete();
      resolve_slot.delete();
      resolve_due.delete();
      for (int t = 0; t < THREADS; t++) begin
        flush_edge[t]    = -1000;
        flushed_issue[t] = 0;
      end
      last_flush_sent = -1000;
      fetch_queue.delete();
    endfunction

    // ---- Identifiers --------------------------------------------------------

    function void release_id(int id);
      if (state[id] == ID_FREE) return;
      state[id] = ID_FREE;
      hold[id]  = 0;
      to_resolve[id] = '0;
      free_ids[id % 2].push_back(id);
      drop_resolutions(id, 2);
    endfunction

    function int take_id(int parity);
      int id;
      if (free_ids[parity].size() == 0) return -1;
      id = free_ids[parity].pop_front();
      state[id] = ID_TAKEN;
      return id;
    endfunction

    function bit take_specific_id(int id);
      if (state[id] != ID_FREE) return 0;
      for (int i = 0; i < free_ids[id % 2].size(); i++) begin
        if (free_ids[id % 2][i] == id) begin
          free_ids[id % 2].delete(i);
          break;
        end
      end
      state[id] = ID_TAKEN;
      return 1;
    endfunction

    function void drop_resolutions(int id, int slot);
      for (int i = resolve_id.size() - 1; i >= 0; i--) begin
        if (resolve_id[i] == id && (slot == 2 || resolve_slot[i] == slot)) begin
          resolve_id.delete(i);
          resolve_slot.delete(i);
          resolve_due.delete(i);
        end
      end
    endfunction

    function int in_flight();
      int n;
      n = 0;
      for (int i = 0; i < BLOCKS; i++) begin
        if (state[i] == ID_ISSUED || state[i] == ID_RECORDED) n++;
      end
      return n;
    endfunction

    function bit thread_blocked(int thread, int edge_number);
      return edge_number >= flush_edge[thread] + 1 && edge_number <= flush_edge[thread] + 3;
    endfunction

    // ---- Inputs for the next edge -------------------------------------------

    function core_inputs_t build(int edge_number, bit ready);
      core_inputs_t in;
      in = '0;
      if (fetch_queue.size() > 0) begin
        bce_fetch_cycle c;
        c = fetch_queue.pop_front();
        fill_lookups(in, c);
      end else if (fetch_on && (ready || ignore_ready)) begin
        generate_lookups(in, edge_number);
      end
      if (backend_queue.size() > 0) begin
        core_inputs_t be;
        be = backend_queue.pop_front();
        in.be_res_valid    = be.be_res_valid;
        in.be_res_block    = be.be_res_block;
        in.be_res_slot     = be.be_res_slot;
        in.be_res_mispred  = be.be_res_mispred;
        in.be_ret_valid    = be.be_ret_valid;
        in.be_ret_block    = be.be_ret_block;
        in.be_flush_valid  = be.be_flush_valid;
        in.be_flush_thread = be.be_flush_thread;
        in.be_flush_block  = be.be_flush_block;
        in.be_flush_slot   = be.be_flush_slot;
        in.be_flush_taken  = be.be_flush_taken;
        in.be_flush_kind   = be.be_flush_kind;
      end else if (backend_on && (ready || ignore_ready)) begin
        generate_backend(in, edge_number);
      end

      // events presented while the design is not ready must be ignored
      if (!ready && ignore_ready) begin
        in.be_res_valid    = 4'($urandom);
        in.be_res_block    = 28'($urandom);
        in.be_res_slot     = 4'($urandom);
        in.be_res_mispred  = 4'($urandom);
        in.be_ret_valid    = 2'($urandom);
        in.be_ret_block    = 14'($urandom);
        in.be_flush_valid  = 1'($urandom);
        in.be_flush_thread = 2'($urandom);
        in.be_flush_block  = 7'($urandom);
        in.be_flush_slot   = 1'($urandom);
        in.be_flush_taken  = 1'($urandom);
        in.be_flush_kind   = 2'($urandom);
      end
      return in;
    endfunction

    function void fill_lookups(ref core_inputs_t in, input bce_fetch_cycle c);
      for (int b = 0; b < 2; b++) begin
        in.fe_block_id[7*b +: 7] = 7'(c.block_id[b]);
        in.fe_thread[2*b +: 2]   = 2'(c.thread[b]);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (!c.valid[s]) continue;
        in.fe_valid[s]      = 1;
        in.fe_pred_taken[s] = c.pred[s];
        in.fe_tage[3*s +: 3]   = c.tage[s];
        in.fe_margin[8*s +: 8] = c.margin[s];
        if (c.aimed[s]) begin
          in.fe_pc[16*s +: 16] = pc_for_index(c.index[s], model.next_history(c.thread[s/2]), 1'($urandom));
        end else begin
          in.fe_pc[16*s +: 16] = c.pc[s];
        end
      end
    endfunction

    function void generate_lookups(ref core_inputs_t in, input int edge_number);
      int allowed [$];
      int blocks;
      int first_parity;
      for (int r = 0; r < THREADS; r++) begin
        int t;
        t = use_priority ? int'(seen_order[2*r +: 2]) : r;
        if (!thread_blocked(t, edge_number)) allowed.push_back(t);
      end
      if (allowed.size() == 0) return;
      if (!use_priority) allowed.shuffle();
      blocks = full_rate ? 2 : int'(chance(block_rate)) + int'(chance(block_rate));
      first_parity = $urandom % 2;
      for (int b = 0; b < blocks; b++) begin
        int id;
        int thread;
        bit [1:0] branches;
        id = take_id((first_parity + b) % 2);
        if (id < 0) continue;
        if (b == 0 || allowed.size() == 1 || chance(same_thread_rate)) thread = allowed[0];
        else thread = allowed[1];
        if (full_rate || chance(both_branches_rate)) branches = 2'b11;
        else branches = chance(0.7) ? 2'b01 : 2'b10;
        in.fe_block_id[7*b +: 7] = 7'(id);
        in.fe_thread[2*b +: 2]   = 2'(thread);
        for (int k = 0; k < 2; k++) begin
          int s;
          s = 2*b + k;
          if (!branches[k]) continue;
          in.fe_valid[s]         = 1;
          in.fe_pred_taken[s]    = 1'($urandom);
          in.fe_tage[3*s +: 3]   = 3'(pick(tage_low, tage_high));
          in.fe_margin[8*s +: 8] = 8'(pick(margin_low, margin_high));
          if (aim_set.size() > 0 && chance(aim_rate)) begin
            in.fe_pc[16*s +: 16] = pc_for_index(aim_set[$urandom % aim_set.size()], model.next_history(thread),
                                                1'($urandom));
          end else begin
            in.fe_pc[16*s +: 16] = 16'($urandom);
          end
        end
      end
    endfunction

    function void generate_backend(ref core_inputs_t in, input int edge_number);
      int picked;
      int flushed_id;

      // resolutions whose time has come, oldest first
      picked = 0;
      if (resolve_on) begin
        for (int i = 0; i < resolve_id.size() && picked < 4; i++) begin
          if (resolve_due[i] <= edge_number) begin
            in.be_res_valid[picked]         = 1;
            in.be_res_block[7*picked +: 7]  = 7'(resolve_id[i]);
            in.be_res_slot[picked]          = 1'(resolve_slot[i]);
            in.be_res_mispred[picked]       = chance(mispredict_rate);
            picked++;
          end
        end
      end

      // a flush of the youngest named block of some thread
      flushed_id = -1;
      if (flush_rate > 0.0 && edge_number > last_flush_sent + 4 && chance(flush_rate)) begin
        int best;
        best = -1;
        for (int i = 0; i < BLOCKS; i++) begin
          if (state[i] != ID_RECORDED || hold[i]) continue;
          if (edge_number < issued_edge[i] + 12) continue;
          if (flush_second_only && !branches_of[i][1]) continue;
          if (best < 0 || issued_edge[i] > issued_edge[best]) best = i;
        end
        if (best >= 0 && !flush_leaves_pool(best)) best = -1;
        if (best >= 0) begin
          int slot;
          slot = flush_second_only ? 1 : (branches_of[best] == 2'b11 ? int'($urandom % 2) :
                                          (branches_of[best][0] ? 0 : 1));
          in.be_flush_valid  = 1;
          in.be_flush_thread = 2'(thread_of[best]);
          in.be_flush_block  = 7'(best);
          in.be_flush_slot   = 1'(slot);
          in.be_flush_taken  = 1'($urandom);
          in.be_flush_kind   = flush_any_kind ? 2'($urandom) : 2'd0;
          flushed_id = best;
        end
      end

      // retirements: oldest settled block, then the oldest of the other array
      if (retire_on) begin
        int first;
        int second;
        first  = oldest_retirable(edge_number, -1, -1, flushed_id);
        if (first >= 0 && retire_odd_first && first % 2 == 0) begin
          int odd;
          odd = oldest_retirable(edge_number, 1, -1, flushed_id);
          if (odd >= 0) first = odd;
        end
        second = (first >= 0) ? oldest_retirable(edge_number, 1 - first % 2, first, flushed_id) : -1;
        if (first >= 0 && (second >= 0 || !retire_pairs_only)) begin
          in.be_ret_valid[0]   = 1;
          in.be_ret_block[6:0] = 7'(first);
          if (second >= 0) begin
            in.be_ret_valid[1]    = 1;
            in.be_ret_block[13:7] = 7'(second);
          end
        end
      end
    endfunction

    // A flush squashes the younger blocks of its thread. At full rate fetch
    // cannot replace them while two blocks retire every cycle, so each flush
    // shrinks the pool for good. A flush that would leave either array fewer
    // blocks than flush_floor is not sent.
    function bit flush_leaves_pool(int flushed);
      int kept [2];
      if (flush_floor <= 0) return 1;
      kept[0] = 0;
      kept[1] = 0;
      for (int i = 0; i < BLOCKS; i++) begin
        if (state[i] != ID_ISSUED && state[i] != ID_RECORDED) continue;
        if (i != flushed && thread_of[i] == thread_of[flushed] && issued_edge[i] >= issued_edge[flushed]) continue;
        kept[i % 2]++;
      end
      return kept[0] >= flush_floor && kept[1] >= flush_floor;
    endfunction

    function int oldest_retirable(int edge_number, int parity, int other, int flushed_id);
      int best;
      best = -1;
      for (int i = 0; i < BLOCKS; i++) begin
        if (state[i] != ID_RECORDED || hold[i] || to_resolve[i] != 2'b00) continue;
        if (i == other || i == flushed_id) continue;
        if (parity >= 0 && i % 2 != parity) continue;
        if (edge_number < issued_edge[i] + retire_age) continue;
        // blocks that a flush in flight may still squash wait for it
        if (edge_number <= flush_edge[thread_of[i]] + 2 && issued_edge[i] >= flushed_issue[thread_of[i]]) continue;
        if (flushed_id >= 0 && thread_of[i] == thread_of[flushed_id] && issued_edge[i] >= issued_edge[flushed_id]) begin
          continue;
        end
        if (best < 0 || issued_edge[i] < issued_edge[best]) best = i;
      end
      return best;
    endfunction

    // ---- What the block sampled at the next edge ----------------------------

    function void observe(core_inputs_t in, bit accepted, int edge_number);
      if (!accepted) begin
        for (int b = 0; b < 2; b++) begin
          int id;
          id = in.fe_block_id[7*b +: 7];
          if ((in.fe_valid[2*b] || in.fe_valid[2*b + 1]) && state[id] == ID_TAKEN && !hold[id]) release_id(id);
        end
        return;
      end
      check_rules(in, edge_number);

      for (int b = 0; b < 2; b++) begin
        int id;
        if (!(in.fe_valid[2*b] || in.fe_valid[2*b + 1])) continue;
        id = in.fe_block_id[7*b +: 7];
        state[id]       = ID_ISSUED;
        thread_of[id]   = in.fe_thread[2*b +: 2];
        issued_edge[id] = edge_number;
        branches_of[id] = {in.fe_valid[2*b + 1], in.fe_valid[2*b]};
        to_resolve[id]  = '0;
        drop_resolutions(id, 2);
      end

      for (int r = 0; r < 4; r++) begin
        if (in.be_res_valid[r]) begin
          int id;
          int k;
          id = in.be_res_block[7*r +: 7];
          k  = in.be_res_slot[r];
          to_resolve[id][k] = 0;
          drop_resolutions(id, k);
        end
      end

      // A branch flush resolves its branch, and kind 1 squashes from its
      // branch on. A squash of the whole block is seen in after_step.
      if (in.be_flush_valid) begin
        int id;
        int k;
        id = in.be_flush_block;
        k  = in.be_flush_slot;
        last_flush_sent = edge_number;
        flushed_issue[in.be_flush_thread] = issued_edge[id];
        if (in.be_flush_kind <= 2'd1) begin
          to_resolve[id][k] = 0;
          drop_resolutions(id, k);
          if (k == 0) begin
            to_resolve[id][1] = 0;
            drop_resolutions(id, 1);
          end
        end
      end

      for (int r = 0; r < 2; r++) begin
        if (in.be_ret_valid[r]) begin
          int id;
          id = in.be_ret_block[7*r +: 7];
          if (!hold[id]) release_id(id);
        end
      end
      if (in.be_ret_valid == 2'b11) retire_cycles_full++;
      retired_blocks += int'(in.be_ret_valid[0]) + int'(in.be_ret_valid[1]);
    endfunction

    // ---- Events of the model's last edge ------------------------------------

    function void after_step();
      foreach (model.recorded_ids[i]) begin
        int id;
        id = model.recorded_ids[i];
        if (state[id] == ID_ISSUED || state[id] == ID_RECORDED) begin
          state[id] = ID_RECORDED;
          to_resolve[id] = model.live[id];
          if (!hold[id]) begin
            for (int k = 0; k < 2; k++) begin
              if (model.live[id][k]) begin
                resolve_id.push_back(id);
                resolve_slot.push_back(k);
                resolve_due.push_back(issued_edge[id] + resolve_delay + pick(0, resolve_spread));
              end
            end
          end
        end
      end
      foreach (model.dropped_ids[i]) begin
        busy[model.dropped_ids[i]] = 0;
        if (!hold[model.dropped_ids[i]]) release_id(model.dropped_ids[i]);
        else state[model.dropped_ids[i]] = ID_TAKEN;
      end
      foreach (model.squashed_ids[i]) begin
        busy[model.squashed_ids[i]] = 0;
        if (!hold[model.squashed_ids[i]]) release_id(model.squashed_ids[i]);
        else state[model.squashed_ids[i]] = ID_TAKEN;
      end
    endfunction

    // ---- Interface rules ----------------------------------------------------

    function void violation(int rule, string text);
      violations[rule]++;
      if (violations[rule] > expected_violations[rule]) begin
        violation_text = {violation_text, $sformatf(" rule %0d: %s;", rule, text)};
      end
    endfunction

    function void check_rules(core_inputs_t in, int edge_number);
      bit [1:0] present;
      present[0] = in.fe_valid[0] | in.fe_valid[1];
      present[1] = in.fe_valid[2] | in.fe_valid[3];

      if (present == 2'b11 && in.fe_block_id[0] == in.fe_block_id[7]) begin
        violation(1, $sformatf("blocks %0d and %0d at edge %0d", in.fe_block_id[6:0], in.fe_block_id[13:7],
                               edge_number));
      end

      if (in.be_ret_valid == 2'b11 && in.be_ret_block[0] == in.be_ret_block[7]) begin
        violation(2, $sformatf("retirements %0d and %0d at edge %0d", in.be_ret_block[6:0], in.be_ret_block[13:7],
                               edge_number));
      end

      for (int r = 0; r < 4; r++) begin
        if (in.be_res_valid[r]) named_too_early(in.be_res_block[7*r +: 7], edge_number, "resolution");
      end
      for (int r = 0; r < 2; r++) begin
        if (in.be_ret_valid[r]) named_too_early(in.be_ret_block[7*r +: 7], edge_number, "retirement");
      end
      if (in.be_flush_valid) named_too_early(in.be_flush_block, edge_number, "flush");

      for (int b = 0; b < 2; b++) begin
        int id;
        int t;
        if (!present[b]) continue;
        id = in.fe_block_id[7*b +: 7];
        t  = in.fe_thread[2*b +: 2];
        if (thread_blocked(t, edge_number)) begin
          violation(4, $sformatf("lookup of thread %0d at edge %0d after its flush at %0d", t, edge_number,
                                 flush_edge[t]));
        end
        if (busy[id]) violation(5, $sformatf("block %0d reused at edge %0d", id, edge_number));
      end

      // bookkeeping of the rules after all checks of this edge
      for (int b = 0; b < 2; b++) begin
        if (!present[b]) continue;
        busy[in.fe_block_id[7*b +: 7]]        = 1;
        last_lookup[in.fe_block_id[7*b +: 7]] = edge_number;
      end
      for (int r = 0; r < 2; r++) begin
        if (in.be_ret_valid[r]) busy[in.be_ret_block[7*r +: 7]] = 0;
      end
      if (in.be_flush_valid) flush_edge[in.be_flush_thread] = edge_number;
    endfunction

    function void named_too_early(int id, int edge_number, string what);
      if (last_lookup[id] < 0 || edge_number < last_lookup[id] + 12) begin
        violation(3, $sformatf("%s of block %0d at edge %0d, lookup at %0d", what, id, edge_number, last_lookup[id]));
      end
    endfunction

  endclass

endpackage
