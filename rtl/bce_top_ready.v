// ---------------------------------------------------------------------------
// bce_top_ready.v
// Ready output from bank and tracker state
// ---------------------------------------------------------------------------

module bce_top_ready (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] bank_ready,
    input  wire       tracker_ready,
    output wire       fe_ready
);

    reg local_reset_n;
    reg ready;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!local_reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= (&bank_ready) & tracker_ready;
        end
    end

    assign fe_ready = ready;

endmodule
