// ---------------------------------------------------------------------------
// bce_bank.v
// Counter bank with arrays, write buffer and vote
// ---------------------------------------------------------------------------

module bce_bank #(
    // The frozen outline holds 16 entries at the planned utilization. The
    // forced writeback in bce_bank_fill keeps them free for bursts.
    parameter WCB_ENTRIES = 16
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire [2:0]  ring_node,

    input  wire [3:0]  lk_valid,
    input  wire [51:0] lk_index,
    input  wire [11:0] lk_tage,
    input  wire [31:0] lk_margin,
    output wire [3:0]  lk_high,

    input  wire [3:0]  up_valid,
    input  wire [51:0] up_index,
    input  wire [3:0]  up_reset,

    output wire        ready,

    input  wire [15:0] ring_in,
    output wire [15:0] ring_out,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam CFG_WIDTH    = 31;
    localparam STATUS_WIDTH = 64;

    reg core_reset_n;
    reg ring_reset_n;

    wire [3:0]   lookup_valid;
    wire [51:0]  lookup_index;
    wire [11:0]  lookup_tage;
    wire [31:0]  lookup_margin;
    wire [3:0]   update_valid;
    wire [51:0]  update_index;
    wire [3:0]   update_reset;

    wire [35:0]  lookup_word;
    wire [7:0]   lookup_array;
    wire [15:0]  lookup_counter;

    wire [3:0]   lookup_win;
    wire [3:0]   lookup_lost;
    wire [3:0]   lookup_lost_to_fill;
    wire [4*WCB_ENTRIES-1:0] lookup_hit;
    wire [3:0]   lookup_hit_any;
    wire [3:0]   lookup_filling;
    wire [3:0]   lookup_flag;
    wire [15:0]  lookup_value;

    wire [3:0]   update_applied;
    wire [3:0]   update_dropped;
    wire [3:0]   leader;
    wire [4*WCB_ENTRIES-1:0] leader_entry;

    wire [WCB_ENTRIES-1:0]             entry_free;
    wire [WCB_ENTRIES-1:0]             entry_filling;
    wire [WCB_ENTRIES-1:0]             entry_valid;
    wire [9*WCB_ENTRIES-1:0]           entry_tag;
    wire [WCB_ENTRIES-1:0]             entry_expired;
    wire [WCB_ENTRIES*WCB_ENTRIES-1:0] entry_older;

    wire [3:0]   fill_request;
    wire [3:0]   fill_urgent;
    wire [27:0]  fill_row;
    wire [3:0]   new_request;
    wire [27:0]  new_row;
    wire [WCB_ENTRIES-1:0] fill_complete;
    wire [WCB_ENTRIES-1:0] writeback_select;
    wire [3:0]   writeback_array;

    wire [3:0]   read_enable;
    wire [27:0]  read_row;
    wire [3:0]   read_fill;
    wire [3:0]   read_new;
    wire [15:0]  read_port;
    wire [255:0] read_data;

    wire [3:0]   writeback_enable;
    wire [27:0]  writeback_row;
    wire [255:0] writeback_data;

    wire         clear_active;
    wire [6:0]   clear_row;

    wire [CFG_WIDTH-1:0]    cfg_ring;
    wire [CFG_WIDTH-1:0]    cfg_core;
    wire                    cfg_valid;
    wire [STATUS_WIDTH-1:0] status_ring;
    wire [STATUS_WIDTH-1:0] status_core;

    // ---- Local resets --------------------------------------------------------

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // ---- Core configuration --------------------------------------------------

    wire [7:0] vote_table       = cfg_core[7:0];
    wire [3:0] ctr_threshold    = cfg_core[11:8];
    wire [2:0] tage_threshold   = cfg_core[14:12];
    wire [7:0] margin_threshold = cfg_core[22:15];
    wire [7:0] wb_idle          = cfg_core[30:23];

    // ---- Input registers -----------------------------------------------------

    bce_bank_input u_input (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .enable        (ready),
        .lk_valid      (lk_valid),
        .lk_index      (lk_index),
        .lk_tage       (lk_tage),
        .lk_margin     (lk_margin),
        .up_valid      (up_valid),
        .up_index      (up_index),
        .up_reset      (up_reset),
        .lookup_valid  (lookup_valid),
        .lookup_index  (lookup_index),
        .lookup_tage   (lookup_tage),
        .lookup_margin (lookup_margin),
        .update_valid  (update_valid),
        .update_index  (update_index),
        .update_reset  (update_reset)
    );

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_lookup_field
            assign lookup_word[9*port +: 9]    = lookup_index[13*port +: 9];
            assign lookup_array[2*port +: 2]   = lookup_index[13*port +: 2];
            assign lookup_counter[4*port +: 4] = lookup_index[13*port+9 +: 4];
        end
    endgenerate

    // ---- Read port arbitration -----------------------------------------------

    bce_bank_arbiter u_arbiter (
        .lookup_valid        (lookup_valid),
        .lookup_word         (lookup_word),
        .fill_request        (fill_request),
        .fill_urgent         (fill_urgent),
        .fill_row            (fill_row),
        .new_request         (new_request),
        .new_row             (new_row),
        .lookup_win          (lookup_win),
        .lookup_lost         (lookup_lost),
        .lookup_lost_to_fill (lookup_lost_to_fill),
        .read_enable         (read_enable),
        .read_row            (read_row),
        .read_fill           (read_fill),
        .read_new            (read_new),
        .read_port           (read_port)
    );

    // ---- Write-combining buffer ----------------------------------------------

    bce_bank_wcb #(
        .ENTRIES (WCB_ENTRIES)
    ) u_wcb (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .wb_idle          (wb_idle),
        .lookup_valid     (lookup_valid),
        .lookup_index     (lookup_index),
        .lookup_hit       (lookup_hit),
        .lookup_hit_any   (lookup_hit_any),
        .lookup_filling   (lookup_filling),
        .lookup_flag      (lookup_flag),
        .lookup_value     (lookup_value),
        .update_valid     (update_valid),
        .update_index     (update_index),
        .update_reset     (update_reset),
        .update_applied   (update_applied),
        .update_dropped   (update_dropped),
        .leader           (leader),
        .leader_entry     (leader_entry),
        .entry_free       (entry_free),
        .entry_filling    (entry_filling),
        .entry_valid      (entry_valid),
        .entry_tag        (entry_tag),
        .entry_expired    (entry_expired),
        .entry_older      (entry_older),
        .fill_complete    (fill_complete),
        .read_data        (read_data),
        .writeback_select (writeback_select),
        .writeback_array  (writeback_array),
        .writeback_enable (writeback_enable),
        .writeback_row    (writeback_row),
        .writeback_data   (writeback_data)
    );

    // ---- Fill and writeback scheduling ---------------------------------------

    bce_bank_fill #(
        .ENTRIES (WCB_ENTRIES)
    ) u_fill (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .entry_free       (entry_free),
        .entry_filling    (entry_filling),
        .entry_valid      (entry_valid),
        .entry_tag        (entry_tag),
        .entry_expired    (entry_expired),
        .entry_older      (entry_older),
        .update_index     (update_index),
        .leader           (leader),
        .leader_entry     (leader_entry),
        .read_fill        (read_fill),
        .read_new         (read_new),
        .read_port        (read_port),
        .lookup_hit       (lookup_hit),
        .fill_request     (fill_request),
        .fill_urgent      (fill_urgent),
        .fill_row         (fill_row),
        .new_request      (new_request),
        .new_row          (new_row),
        .fill_complete    (fill_complete),
        .writeback_select (writeback_select),
        .writeback_array  (writeback_array)
    );

    // ---- Vote ----------------------------------------------------------------

    bce_bank_vote u_vote (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .lookup_win       (lookup_win),
        .lookup_array     (lookup_array),
        .lookup_counter   (lookup_counter),
        .lookup_tage      (lookup_tage),
        .lookup_margin    (lookup_margin),
        .entry_hit        (lookup_hit_any),
        .entry_filling    (lookup_filling),
        .entry_flag       (lookup_flag),
        .entry_value      (lookup_value),
        .vote_table       (vote_table),
        .ctr_threshold    (ctr_threshold),
        .tage_threshold   (tage_threshold),
        .margin_threshold (margin_threshold),
        .read_data        (read_data),
        .lk_high          (lk_high)
    );

    // ---- Table clear ---------------------------------------------------------

    bce_bank_clear u_clear (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .cfg_valid    (cfg_valid),
        .clear_active (clear_active),
        .clear_row    (clear_row),
        .ready        (ready)
    );

    // ---- Counter arrays ------------------------------------------------------

    genvar array;
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_array
            wire       write_enable = clear_active | writeback_enable[array];
            wire [6:0] write_row    = clear_active ? clear_row : writeback_row[7*array +: 7];
            wire [63:0] write_data  = clear_active ? 64'd0 : writeback_data[64*array +: 64];

            bce_sram_128x64 u_sram (
                .clk         (clk),
                .test_enable (scan_en),
                .rd_en       (read_enable[array]),
                .rd_addr     (read_row[7*array +: 7]),
                .rd_data     (read_data[64*array +: 64]),
                .wr_en       (write_enable),
                .wr_addr     (write_row),
                .wr_data     (write_data)
            );
        end
    endgenerate

    // ---- Status counters -----------------------------------------------------

    bce_bank_status u_status (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .lookup_lost         (lookup_lost),
        .lookup_lost_to_fill (lookup_lost_to_fill),
        .update_applied      (update_applied),
        .update_dropped      (update_dropped),
        .status              (status_core)
    );

    // ---- Ring node and registers ---------------------------------------------

    bce_bank_ring u_ring (
        .ring_clk    (ring_clk),
        .rst_n       (ring_reset_n),
        .test_enable (scan_en),
        .node_id     (ring_node),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .status      (status_ring),
        .cfg         (cfg_ring)
    );

    bce_cfg_xfer #(
        .CFG_WIDTH    (CFG_WIDTH),
        .STATUS_WIDTH (STATUS_WIDTH)
    ) u_cfg_xfer (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_reset_n),
        .cfg_ring    (cfg_ring),
        .status_ring (status_ring),
        .clk         (clk),
        .rst_n       (core_reset_n),
        .cfg_core    (cfg_core),
        .cfg_valid   (cfg_valid),
        .status_core (status_core)
    );

    // ---- Scan ----------------------------------------------------------------

    // Chains are stitched in layout
    assign scan_out = 4'b0000;

endmodule
