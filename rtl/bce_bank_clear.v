// ---------------------------------------------------------------------------
// bce_bank_clear.v
// Counter table clear after core reset
// ---------------------------------------------------------------------------

module bce_bank_clear (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       cfg_valid,
    output reg        clear_active,
    output reg  [6:0] clear_row,
    output reg        ready
);

    // One row of every array is written per cycle, from the first cycle out
    // of reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_row    <= 7'd0;
        end else if (clear_active) begin
            clear_active <= (clear_row != 7'd127);
            clear_row    <= clear_row + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= !clear_active && cfg_valid;
        end
    end

endmodule
