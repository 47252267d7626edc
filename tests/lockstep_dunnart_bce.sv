// ---------------------------------------------------------------------------
// lockstep_dunnart_bce.sv
// Release 1.1 and new RTL compared in lock-step
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench sees the new copy. The release copy takes the same inputs,
// and every output port of the two is compared at each rising edge of clk
// and ring_clk, and shortly after any change that makes them differ.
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
    input  wire [21:0] scan_in,
    output wire [21:0] scan_out
);

    // Reports beyond this count only add to the total
    localparam int REPORT_LIMIT = 20;

    // A difference is confirmed one picosecond after it appears, once every
    // process of its time step has run, so that a glitch between the copies
    // within one time step is not reported
    localparam real SETTLE_NS = 0.001;

    // ---- Release copy --------------------------------------------------------

    wire [3:0]  release_conf_valid;
    wire [3:0]  release_conf_high;
    wire [7:0]  release_prio_order;
    wire [3:0]  release_throttle;
    wire        release_ready;
    wire [15:0] release_ring_out;
    wire [21:0] release_scan_out;

    release_dunnart_bce u_release (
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
        .fe_conf_valid   (release_conf_valid),
        .fe_conf_high    (release_conf_high),
        .fe_prio_order   (release_prio_order),
        .fe_throttle     (release_throttle),
        .fe_ready        (release_ready),
        .rn_icount       (rn_icount),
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
        .ring_in         (ring_in),
        .ring_out        (release_ring_out),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (release_scan_out)
    );

    // ---- New copy ------------------------------------------------------------

    new_dunnart_bce u_new (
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
        .rn_icount       (rn_icount),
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
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ---- Comparison ----------------------------------------------------------

    // Four-state inequality, so that an unknown bit in one copy against a
    // known bit in the other is a difference. Two-state runs compare values.
    wire outputs_differ = release_conf_valid !== fe_conf_valid
                       || release_conf_high  !== fe_conf_high
                       || release_prio_order !== fe_prio_order
                       || release_throttle   !== fe_throttle
                       || release_ready      !== fe_ready
                       || release_ring_out   !== ring_out
                       || release_scan_out   !== scan_out;

    int  clk_edges;
    int  ring_edges;
    int  differences;
    int  reports;
    real first_ns;

    initial begin
        clk_edges   = 0;
        ring_edges  = 0;
        differences = 0;
        reports     = 0;
        first_ns    = 0.0;
    end

    function automatic void compare_port(string port, int width, logic [63:0] release_value, logic [63:0] new_value,
                                         string event_name);
        if (release_value === new_value) return;
        if (differences == 0) first_ns = $realtime;
        differences++;
        if (reports >= REPORT_LIMIT) return;
        reports++;
        $display("lockstep: %s[%0d:0] differs at %0.3f ns (%s): release 1.1 %0h, new %0h", port, width - 1, $realtime,
                 event_name, release_value, new_value);
    endfunction

    function automatic void compare_ports(string event_name);
        int earlier;

        earlier = differences;
        compare_port("fe_conf_valid", 4, 64'(release_conf_valid), 64'(fe_conf_valid), event_name);
        compare_port("fe_conf_high", 4, 64'(release_conf_high), 64'(fe_conf_high), event_name);
        compare_port("fe_prio_order", 8, 64'(release_prio_order), 64'(fe_prio_order), event_name);
        compare_port("fe_throttle", 4, 64'(release_throttle), 64'(fe_throttle), event_name);
        compare_port("fe_ready", 1, 64'(release_ready), 64'(fe_ready), event_name);
        compare_port("ring_out", 16, 64'(release_ring_out), 64'(ring_out), event_name);
        compare_port("scan_out", 22, 64'(release_scan_out), 64'(scan_out), event_name);

        // A two-state run stops here unless its error limit is raised, and a
        // four-state run goes on and fails at the end
        if (differences > earlier && reports <= REPORT_LIMIT) begin
            $error("lockstep: %0d ports of the release 1.1 and new RTL differ at %0.3f ns (%s)",
                   differences - earlier, $realtime, event_name);
        end
    endfunction

    // The bench drives on falling edges, so each rising edge sees settled outputs
    always @(posedge clk) begin
        clk_edges++;
        compare_ports("clk rising");
    end

    always @(posedge ring_clk) begin
        ring_edges++;
        compare_ports("ring_clk rising");
    end

    // A difference that comes and goes between rising edges, such as one
    // after a falling edge or an asynchronous reset
    always @(posedge outputs_differ) begin
        #(SETTLE_NS);
        if (outputs_differ) compare_ports("change");
    end

    // The summary follows the bench's verdict, and a difference turns the
    // last line into a failure
    final begin
        $display("lockstep: %0d clk and %0d ring_clk edges compared, %0d differences", clk_edges, ring_edges,
                 differences);
        if (differences != 0) $display("BENCH FAIL lockstep: %0d differences, the first at %0.3f ns", differences,
                                       first_ns);
    end

endmodule
