// ---------------------------------------------------------------------------
// bce_tracker.v
// Branch tracker partition
// ---------------------------------------------------------------------------

module bce_tracker (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    input  wire [1:0]   rec_present,
    input  wire [13:0]  rec_block,
    input  wire [3:0]   rec_thread,
    input  wire [7:0]   rec_epoch,
    input  wire [31:0]  rec_checkpoint,
    input  wire [3:0]   rec_valid,
    input  wire [3:0]   rec_pred,
    input  wire [3:0]   rec_low,
    input  wire [59:0]  rec_index,

    input  wire [3:0]   res_valid,
    input  wire [27:0]  res_block,
    input  wire [3:0]   res_slot,
    input  wire [3:0]   res_mispred,

    input  wire [1:0]   ret_valid,
    input  wire [13:0]  ret_block,

    input  wire         fl_valid,
    input  wire [1:0]   fl_thread,
    input  wire [6:0]   fl_block,
    input  wire         fl_slot,
    input  wire         fl_taken,
    input  wire [1:0]   fl_kind,

    input  wire [31:0]  icount,
    output wire [7:0]   prio_order,
    output wire [3:0]   throttle,

    output wire         rep_valid,
    output wire [1:0]   rep_thread,
    output wire [15:0]  rep_history,

    output wire [3:0]   up_valid,
    output wire [59:0]  up_index,
    output wire [3:0]   up_reset,

    output wire         ready,

    input  wire [15:0]  ring_in,
    output wire [15:0]  ring_out,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    reg             core_reset_n;
    reg             ring_reset_n;
    reg             ready_reg;

    wire [127:0]    block_write;
    wire [127:0]    block_source;
    wire [3:0]      record_thread;
    wire [15:0]     record_seq;
    wire [31:0]     record_checkpoint;
    wire [3:0]      record_valid;
    wire [3:0]      record_pred;
    wire [3:0]      record_low;

    wire            flush_apply;
    wire [1:0]      flush_thread;
    wire [127:0]    flush_select;
    wire            flush_slot;
    wire            flush_taken;
    wire [1:0]      flush_kind;
    wire [7:0]      flush_seq;
    wire [15:0]     epoch;

    wire [127:0]    block_valid;
    wire [255:0]    block_thread;
    wire [1023:0]   block_seq;
    wire [127:0]    block_squash;
    wire [127:0]    block_clock;

    wire [255:0]    branch_live;
    wire [255:0]    branch_counted;
    wire [255:0]    branch_mispredicted;
    wire [255:0]    resolve_set;
    wire [255:0]    resolve_mispredicted;

    wire [127:0]    retire_clear;
    wire [15:0]     retires_queued;
    wire [15:0]     retires_dropped;
    wire [35:0]     lowconf_count;

    wire [1:0]      payload_write_enable;
    wire [11:0]     payload_write_address;
    wire [127:0]    payload_write_data;
    wire [1:0]      payload_read_enable;
    wire [11:0]     payload_read_address;
    wire [127:0]    payload_read_data;

    wire [2:0]      prio_shift;
    wire [35:0]     throttle_limit;
    wire            config_valid;

    // ---- Local reset stage ---------------------------------------------------

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // ---- Record --------------------------------------------------------------

    bce_tracker_record u_record (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .rec_present           (rec_present),
        .rec_block             (rec_block),
        .rec_thread            (rec_thread),
        .rec_epoch             (rec_epoch),
        .rec_checkpoint        (rec_checkpoint),
        .rec_valid             (rec_valid),
        .rec_pred              (rec_pred),
        .rec_low               (rec_low),
        .rec_index             (rec_index),
        .epoch                 (epoch),
        .flush_apply           (flush_apply),
        .flush_thread          (flush_thread),
        .flush_seq             (flush_seq),
        .flush_slot            (flush_slot),
        .flush_kind            (flush_kind),
        .block_write           (block_write),
        .block_source          (block_source),
        .record_thread         (record_thread),
        .record_seq            (record_seq),
        .record_checkpoint     (record_checkpoint),
        .record_valid          (record_valid),
        .record_pred           (record_pred),
        .record_low            (record_low),
        .payload_write_enable  (payload_write_enable),
        .payload_write_address (payload_write_address),
        .payload_write_data    (payload_write_data)
    );

    // ---- Flush ---------------------------------------------------------------

    bce_tracker_flush u_flush (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .fl_valid     (fl_valid),
        .fl_thread    (fl_thread),
        .fl_block     (fl_block),
        .fl_slot      (fl_slot),
        .fl_taken     (fl_taken),
        .fl_kind      (fl_kind),
        .block_valid  (block_valid),
        .block_thread (block_thread),
        .block_seq    (block_seq),
        .flush_apply  (flush_apply),
        .flush_thread (flush_thread),
        .flush_select (flush_select),
        .flush_slot   (flush_slot),
        .flush_taken  (flush_taken),
        .flush_kind   (flush_kind),
        .flush_seq    (flush_seq),
        .epoch        (epoch)
    );

    // ---- Block and branch state ----------------------------------------------

    bce_tracker_blocks u_blocks (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .block_write   (block_write),
        .block_source  (block_source),
        .record_thread (record_thread),
        .record_seq    (record_seq),
        .flush_apply   (flush_apply),
        .flush_thread  (flush_thread),
        .flush_seq     (flush_seq),
        .flush_select  (flush_select),
        .flush_slot    (flush_slot),
        .flush_kind    (flush_kind),
        .retire_clear  (retire_clear),
        .block_valid   (block_valid),
        .block_thread  (block_thread),
        .block_seq     (block_seq),
        .block_squash  (block_squash),
        .block_clock   (block_clock)
    );

    bce_tracker_resolve u_resolve (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .res_valid            (res_valid),
        .res_block            (res_block),
        .res_slot             (res_slot),
        .res_mispred          (res_mispred),
        .block_valid          (block_valid),
        .resolve_set          (resolve_set),
        .resolve_mispredicted (resolve_mispredicted)
    );

    bce_tracker_branches u_branches (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .block_write          (block_write),
        .block_source         (block_source),
        .record_valid         (record_valid),
        .record_low           (record_low),
        .resolve_set          (resolve_set),
        .resolve_mispredicted (resolve_mispredicted),
        .flush_apply          (flush_apply),
        .flush_select         (flush_select),
        .flush_slot           (flush_slot),
        .flush_kind           (flush_kind),
        .block_squash         (block_squash),
        .retire_clear         (retire_clear),
        .branch_live          (branch_live),
        .branch_counted       (branch_counted),
        .branch_mispredicted  (branch_mispredicted)
    );

    bce_tracker_checkpoint u_checkpoint (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .block_clock       (block_clock),
        .block_source      (block_source),
        .record_checkpoint (record_checkpoint),
        .record_pred       (record_pred),
        .flush_apply       (flush_apply),
        .flush_thread      (flush_thread),
        .flush_select      (flush_select),
        .flush_slot        (flush_slot),
        .flush_taken       (flush_taken),
        .flush_kind        (flush_kind),
        .branch_live       (branch_live),
        .branch_mispredicted (branch_mispredicted),
        .rep_valid         (rep_valid),
        .rep_thread        (rep_thread),
        .rep_history       (rep_history)
    );

    // ---- Payload arrays ------------------------------------------------------

    // Block id bit 0 selects the array
    bce_sram_64x64 u_payload0 (
        .clk         (clk),
        .test_enable (scan_en),
        .rd_en       (payload_read_enable[0]),
        .rd_addr     (payload_read_address[5:0]),
        .rd_data     (payload_read_data[63:0]),
        .wr_en       (payload_write_enable[0]),
        .wr_addr     (payload_write_address[5:0]),
        .wr_data     (payload_write_data[63:0])
    );

    bce_sram_64x64 u_payload1 (
        .clk         (clk),
        .test_enable (scan_en),
        .rd_en       (payload_read_enable[1]),
        .rd_addr     (payload_read_address[11:6]),
        .rd_data     (payload_read_data[127:64]),
        .wr_en       (payload_write_enable[1]),
        .wr_addr     (payload_write_address[11:6]),
        .wr_data     (payload_write_data[127:64])
    );

    // ---- Retirement and training ---------------------------------------------

    bce_tracker_retire u_retire (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .ret_valid            (ret_valid),
        .ret_block            (ret_block),
        .block_valid          (block_valid),
        .branch_live          (branch_live),
        .branch_mispredicted  (branch_mispredicted),
        .payload_read_enable  (payload_read_enable),
        .payload_read_address (payload_read_address),
        .payload_read_data    (payload_read_data),
        .retire_clear         (retire_clear),
        .up_valid             (up_valid),
        .up_index             (up_index),
        .up_reset             (up_reset),
        .retires_queued       (retires_queued),
        .retires_dropped      (retires_dropped)
    );

    // ---- Counts and priority -------------------------------------------------

    bce_tracker_count u_count (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .block_thread    (block_thread),
        .branch_counted  (branch_counted),
        .lowconf_count   (lowconf_count)
    );

    bce_tracker_priority u_priority (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .icount         (icount),
        .lowconf_count  (lowconf_count),
        .prio_shift     (prio_shift),
        .throttle_limit (throttle_limit),
        .prio_order     (prio_order),
        .throttle       (throttle)
    );

    // ---- Ring and status -----------------------------------------------------

    bce_tracker_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_reset_n   (ring_reset_n),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .clk            (clk),
        .core_reset_n   (core_reset_n),
        .status_core    ({lowconf_count, retires_dropped, retires_queued}),
        .prio_shift     (prio_shift),
        .throttle_limit (throttle_limit),
        .config_valid   (config_valid)
    );

    always @(posedge clk) begin
        if (!core_reset_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= config_valid;
        end
    end

    assign ready    = ready_reg;
    assign scan_out = 4'b0000;

endmodule
