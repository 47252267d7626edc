// ---------------------------------------------------------------------------
// bce_top_harness.svh
// Top-level ports, design and clocks for directed benches
// ---------------------------------------------------------------------------

// Included inside a bench module that defines RING_PERIOD_NS and
// RING_PHASE_NS. Inputs that the bench leaves in drive stay at zero.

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
        logic        be_flush_slot;
        logic        be_flush_taken;
        logic [1:0]  be_flush_kind;
    } core_inputs_t;

    // ---- Ports and design ---------------------------------------------------

    real          period_ns;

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
        .be_flush_slot   (drive.be_flush_slot),
        .be_flush_taken  (drive.be_flush_taken),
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
        if (seen != expected) fail($sformatf("%s: seen %0d, expected %0d", what, seen, expected));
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
