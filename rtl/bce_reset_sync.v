// ---------------------------------------------------------------------------
// bce_reset_sync.v
// Two-stage reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module bce_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Shifting must never reset logic, so scan mode takes the port directly
    assign rst_n_sync = scan_mode ? arst_n : stage2;

endmodule
