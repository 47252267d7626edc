// ---------------------------------------------------------------------------
// bce_bank_cfg_reg.v
// Ring configuration register on a gated clock
// ---------------------------------------------------------------------------

module bce_bank_cfg_reg #(
    parameter             WIDTH = 8,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input  wire             ring_clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             write,
    input  wire [WIDTH-1:0] data,
    output reg  [WIDTH-1:0] value
);

    wire gated_clk;

    bce_clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (!rst_n || write),
        .test_enable (test_enable),
        .gclk        (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            value <= RESET;
        end else begin
            value <= data;
        end
    end

endmodule
