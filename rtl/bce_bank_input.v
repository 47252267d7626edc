// ---------------------------------------------------------------------------
// bce_bank_input.v
// Bank input registers for lookups and updates
// ---------------------------------------------------------------------------

module bce_bank_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,

    input  wire [3:0]  lk_valid,
    input  wire [51:0] lk_index,
    input  wire [11:0] lk_tage,
    input  wire [31:0] lk_margin,
    input  wire [3:0]  up_valid,
    input  wire [51:0] up_index,
    input  wire [3:0]  up_reset,

    output reg  [3:0]  lookup_valid,
    output reg  [51:0] lookup_index,
    output reg  [11:0] lookup_tage,
    output reg  [31:0] lookup_margin,
    output reg  [3:0]  update_valid,
    output reg  [51:0] update_index,
    output reg  [3:0]  update_reset
);

    // Nothing is taken in while the table clear runs
    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 4'd0;
            update_valid <= 4'd0;
        end else begin
            lookup_valid <= lk_valid & {4{enable}};
            update_valid <= up_valid & {4{enable}};
        end
    end

    always @(posedge clk) begin
        lookup_index  <= lk_index;
        lookup_tage   <= lk_tage;
        lookup_margin <= lk_margin;
        update_index  <= up_index;
        update_reset  <= up_reset;
    end

endmodule
