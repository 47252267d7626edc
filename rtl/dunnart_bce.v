// ---------------------------------------------------------------------------
// dunnart_bce.v
// Branch-confidence estimator and fetch throttle
// ---------------------------------------------------------------------------

module dunnart_bce (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire [3:0]  fe_valid,
    input  wire [63:0] fe_pc,
    input  wire [11:0] fe_tage,
    input  wire [31:0] fe_margin,
    input  wire [3:0]  fe_pred_taken,
    input  wire [13:0] fe_block_id,
    input  wire [3:0]  fe_thread,
    output wire [3:0]  fe_conf_valid,
    output wire [3:0]  fe_conf_high,
    output wire [7:0]  fe_prio_order,
    output wire [3:0]  fe_throttle,
    output wire        fe_ready,

    input  wire [31:0] rn_icount,

    input  wire [3:0]  be_res_valid,
    input  wire [27:0] be_res_block,
    input  wire [3:0]  be_res_slot,
    input  wire [3:0]  be_res_mispred,
    input  wire [1:0]  be_ret_valid,
    input  wire [13:0] be_ret_block,
    input  wire        be_flush_valid,
    input  wire [1:0]  be_flush_thread,
    input  wire [6:0]  be_flush_block,
    input  wire        be_flush_slot,
    input  wire        be_flush_taken,
    input  wire [1:0]  be_flush_kind,

    input  wire [15:0] ring_in,
    output wire [15:0] ring_out,

    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [21:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [21:0] scan_out
);

    // ---- Resets --------------------------------------------------------------

    wire core_reset_n;
    wire ring_reset_n;

    bce_top_reset u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .scan_mode    (scan_mode),
        .core_reset_n (core_reset_n),
        .ring_reset_n (ring_reset_n)
    );

    // ---- Ready ---------------------------------------------------------------

    wire [3:0] bank_ready;
    wire       tracker_ready;

    bce_top_ready u_ready (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .bank_ready    (bank_ready),
        .tracker_ready (tracker_ready),
        .fe_ready      (fe_ready)
    );

    // ---- Lookup input --------------------------------------------------------

    wire [3:0]  in_valid;
    wire [63:0] in_pc;
    wire [11:0] in_tage;
    wire [31:0] in_margin;
    wire [3:0]  in_pred;
    wire [13:0] in_block;
    wire [3:0]  in_thread;
    wire [7:0]  in_epoch;

    wire        rep_valid;
    wire [1:0]  rep_thread;
    wire [15:0] rep_history;

    bce_top_input u_input (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .fe_ready      (fe_ready),
        .fe_valid      (fe_valid),
        .fe_pc         (fe_pc),
        .fe_tage       (fe_tage),
        .fe_margin     (fe_margin),
        .fe_pred_taken (fe_pred_taken),
        .fe_block_id   (fe_block_id),
        .fe_thread     (fe_thread),
        .rep_valid     (rep_valid),
        .rep_thread    (rep_thread),
        .in_valid      (in_valid),
        .in_pc         (in_pc),
        .in_tage       (in_tage),
        .in_margin     (in_margin),
        .in_pred       (in_pred),
        .in_block      (in_block),
        .in_thread     (in_thread),
        .in_epoch      (in_epoch)
    );

    // ---- History and hash ----------------------------------------------------

    wire [3:0]  hash_valid;
    wire [15:0] lookup_bank_valid;
    wire [59:0] hash_index;
    wire [11:0] lookup_tage;
    wire [31:0] lookup_margin;
    wire [3:0]  hash_pred;
    wire [13:0] hash_block;
    wire [3:0]  hash_thread;
    wire [7:0]  hash_epoch;
    wire [31:0] hash_checkpoint;

    bce_top_hash u_hash (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (in_valid),
        .in_pc           (in_pc),
        .in_tage         (in_tage),
        .in_margin       (in_margin),
        .in_pred         (in_pred),
        .in_block        (in_block),
        .in_thread       (in_thread),
        .in_epoch        (in_epoch),
        .rep_valid       (rep_valid),
        .rep_thread      (rep_thread),
        .rep_history     (rep_history),
        .hash_valid      (hash_valid),
        .hash_bank_valid (lookup_bank_valid),
        .hash_index      (hash_index),
        .hash_tage       (lookup_tage),
        .hash_margin     (lookup_margin),
        .hash_pred       (hash_pred),
        .hash_block      (hash_block),
        .hash_thread     (hash_thread),
        .hash_epoch      (hash_epoch),
        .hash_checkpoint (hash_checkpoint)
    );

    // Banks take index bits 14:2, since bits 1:0 chose the bank
    wire [51:0] lookup_index = {hash_index[59:47], hash_index[44:32], hash_index[29:17], hash_index[14:2]};

    // ---- Results and record --------------------------------------------------

    wire [15:0] bank_high;

    wire [1:0]  rec_present;
    wire [13:0] rec_block;
    wire [3:0]  rec_thread;
    wire [7:0]  rec_epoch;
    wire [31:0] rec_checkpoint;
    wire [3:0]  rec_valid;
    wire [3:0]  rec_pred;
    wire [3:0]  rec_low;
    wire [59:0] rec_index;

    bce_top_result u_result (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hash_valid      (hash_valid),
        .hash_index      (hash_index),
        .hash_pred       (hash_pred),
        .hash_block      (hash_block),
        .hash_thread     (hash_thread),
        .hash_epoch      (hash_epoch),
        .hash_checkpoint (hash_checkpoint),
        .bank_high       (bank_high),
        .fe_conf_valid   (fe_conf_valid),
        .fe_conf_high    (fe_conf_high),
        .rec_present     (rec_present),
        .rec_block       (rec_block),
        .rec_thread      (rec_thread),
        .rec_epoch       (rec_epoch),
        .rec_checkpoint  (rec_checkpoint),
        .rec_valid       (rec_valid),
        .rec_pred        (rec_pred),
        .rec_low         (rec_low),
        .rec_index       (rec_index)
    );

    // ---- Back-end ports ------------------------------------------------------

    wire [3:0]  res_valid;
    wire [27:0] res_block;
    wire [3:0]  res_slot;
    wire [3:0]  res_mispred;
    wire [1:0]  ret_valid;
    wire [13:0] ret_block;
    wire        fl_valid;
    wire [1:0]  fl_thread;
    wire [6:0]  fl_block;
    wire        fl_slot;
    wire        fl_taken;
    wire [1:0]  fl_kind;

    bce_top_east u_east (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .fe_ready        (fe_ready),
        .be_res_valid    (be_res_valid),
        .be_res_block    (be_res_block),
        .be_res_slot     (be_res_slot),
        .be_res_mispred  (be_res_mispred),
        .be_ret_valid    (be_ret_valid),
        .be_ret_block    (be_ret_block),
        .be_flush_valid  (be_flush_valid),
        .be_flush_thread (be_flush_thread),
        .be_flush_block  (be_flush_block),
        .be_flush_slot   (be_flush_slot),
        .be_flush_taken  (be_flush_taken),
        .be_flush_kind   (be_flush_kind),
        .res_valid       (res_valid),
        .res_block       (res_block),
        .res_slot        (res_slot),
        .res_mispred     (res_mispred),
        .ret_valid       (ret_valid),
        .ret_block       (ret_block),
        .fl_valid        (fl_valid),
        .fl_thread       (fl_thread),
        .fl_block        (fl_block),
        .fl_slot         (fl_slot),
        .fl_taken        (fl_taken),
        .fl_kind         (fl_kind)
    );

    // ---- Training ------------------------------------------------------------

    wire [3:0]  update_valid;
    wire [59:0] update_index;
    wire [3:0]  update_reset;

    wire [15:0] train_bank_valid;
    wire [51:0] train_index;
    wire [3:0]  train_reset;

    bce_top_train u_train (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .up_valid         (update_valid),
        .up_index         (update_index),
        .up_reset         (update_reset),
        .train_bank_valid (train_bank_valid),
        .train_index      (train_index),
        .train_reset      (train_reset)
    );

    // ---- Top ring node -------------------------------------------------------

    wire [15:0] ring_top_to_bank0;
    wire [15:0] ring_bank0_to_bank1;
    wire [15:0] ring_bank1_to_tracker;
    wire [15:0] ring_tracker_to_bank2;
    wire [15:0] ring_bank2_to_bank3;

    bce_top_ring u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .ring_in    (ring_in),
        .ring_out   (ring_top_to_bank0)
    );

    // ---- Partitions ----------------------------------------------------------

    bce_bank u_bank0 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (core_reset_n),
        .ring_rst_n (ring_reset_n),
        .ring_node  (3'd1),
        .lk_valid   (lookup_bank_valid[3:0]),
        .lk_index   (lookup_index),
        .lk_tage    (lookup_tage),
        .lk_margin  (lookup_margin),
        .lk_high    (bank_high[3:0]),
        .up_valid   (train_bank_valid[3:0]),
        .up_index   (train_index),
        .up_reset   (train_reset),
        .ready      (bank_ready[0]),
        .ring_in    (ring_top_to_bank0),
        .ring_out   (ring_bank0_to_bank1),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    bce_bank u_bank1 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (core_reset_n),
        .ring_rst_n (ring_reset_n),
        .ring_node  (3'd2),
        .lk_valid   (lookup_bank_valid[7:4]),
        .lk_index   (lookup_index),
        .lk_tage    (lookup_tage),
        .lk_margin  (lookup_margin),
        .lk_high    (bank_high[7:4]),
        .up_valid   (train_bank_valid[7:4]),
        .up_index   (train_index),
        .up_reset   (train_reset),
        .ready      (bank_ready[1]),
        .ring_in    (ring_bank0_to_bank1),
        .ring_out   (ring_bank1_to_tracker),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    bce_tracker u_tracker (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_reset_n),
        .ring_rst_n     (ring_reset_n),
        .rec_present    (rec_present),
        .rec_block      (rec_block),
        .rec_thread     (rec_thread),
        .rec_epoch      (rec_epoch),
        .rec_checkpoint (rec_checkpoint),
        .rec_valid      (rec_valid),
        .rec_pred       (rec_pred),
        .rec_low        (rec_low),
        .rec_index      (rec_index),
        .res_valid      (res_valid),
        .res_block      (res_block),
        .res_slot       (res_slot),
        .res_mispred    (res_mispred),
        .ret_valid      (ret_valid),
        .ret_block      (ret_block),
        .fl_valid       (fl_valid),
        .fl_thread      (fl_thread),
        .fl_block       (fl_block),
        .fl_slot        (fl_slot),
        .fl_taken       (fl_taken),
        .fl_kind        (fl_kind),
        .icount         (rn_icount),
        .prio_order     (fe_prio_order),
        .throttle       (fe_throttle),
        .rep_valid      (rep_valid),
        .rep_thread     (rep_thread),
        .rep_history    (rep_history),
        .up_valid       (update_valid),
        .up_index       (update_index),
        .up_reset       (update_reset),
        .ready          (tracker_ready),
        .ring_in        (ring_bank1_to_tracker),
        .ring_out       (ring_tracker_to_bank2),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    bce_bank u_bank2 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (core_reset_n),
        .ring_rst_n (ring_reset_n),
        .ring_node  (3'd4),
        .lk_valid   (lookup_bank_valid[11:8]),
        .lk_index   (lookup_index),
        .lk_tage    (lookup_tage),
        .lk_margin  (lookup_margin),
        .lk_high    (bank_high[11:8]),
        .up_valid   (train_bank_valid[11:8]),
        .up_index   (train_index),
        .up_reset   (train_reset),
        .ready      (bank_ready[2]),
        .ring_in    (ring_tracker_to_bank2),
        .ring_out   (ring_bank2_to_bank3),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    bce_bank u_bank3 (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (core_reset_n),
        .ring_rst_n (ring_reset_n),
        .ring_node  (3'd5),
        .lk_valid   (lookup_bank_valid[15:12]),
        .lk_index   (lookup_index),
        .lk_tage    (lookup_tage),
        .lk_margin  (lookup_margin),
        .lk_high    (bank_high[15:12]),
        .up_valid   (train_bank_valid[15:12]),
        .up_index   (train_index),
        .up_reset   (train_reset),
        .ready      (bank_ready[3]),
        .ring_in    (ring_bank2_to_bank3),
        .ring_out   (ring_out),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // ---- Scan ----------------------------------------------------------------

    // The top chains are stitched in layout, so their outputs are tied here
    // and their inputs are left unread.
    assign scan_out[21:20] = 2'b00;

endmodule
