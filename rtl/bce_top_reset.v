// ---------------------------------------------------------------------------
// bce_top_reset.v
// Reset synchronizers and distribution registers
// ---------------------------------------------------------------------------

module bce_top_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire scan_mode,
    output wire core_reset_n,
    output wire ring_reset_n
);

    wire core_sync_n;
    wire ring_sync_n;
    reg  core_distribution_n;
    reg  ring_distribution_n;

    // ---- Core domain ---------------------------------------------------------

    bce_reset_sync u_core_sync (
        .clk        (clk),
        .arst_n     (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (core_sync_n)
    );

    always @(posedge clk) begin
        core_distribution_n <= core_sync_n;
    end

    // ---- Ring domain ---------------------------------------------------------

    bce_reset_sync u_ring_sync (
        .clk        (ring_clk),
        .arst_n     (ring_rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (ring_sync_n)
    );

    always @(posedge ring_clk) begin
        ring_distribution_n <= ring_sync_n;
    end

    assign core_reset_n = core_distribution_n;
    assign ring_reset_n = ring_distribution_n;

endmodule
