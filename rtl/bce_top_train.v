// ---------------------------------------------------------------------------
// bce_top_train.v
// Training register and per-bank fan-out
// ---------------------------------------------------------------------------

module bce_top_train (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  up_valid,
    input  wire [59:0] up_index,
    input  wire [3:0]  up_reset,

    output wire [15:0] train_bank_valid,
    output wire [51:0] train_index,
    output wire [3:0]  train_reset
);

    reg        local_reset_n;
    reg [15:0] bank_valid_reg;
    reg [51:0] index_reg;
    reg [3:0]  reset_reg;

    wire [15:0] bank_valid;
    wire [51:0] bank_index;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    // ---- Bank decode ---------------------------------------------------------

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_decode
            wire [1:0] bank = up_index[15*port +: 2];

            assign bank_valid[port]      = up_valid[port] && (bank == 2'd0);
            assign bank_valid[4 + port]  = up_valid[port] && (bank == 2'd1);
            assign bank_valid[8 + port]  = up_valid[port] && (bank == 2'd2);
            assign bank_valid[12 + port] = up_valid[port] && (bank == 2'd3);

            assign bank_index[13*port +: 13] = up_index[15*port + 2 +: 13];
        end
    endgenerate

    // ---- Training register ---------------------------------------------------

    always @(posedge clk) begin
        if (!local_reset_n) begin
            bank_valid_reg <= 16'd0;
        end else begin
            bank_valid_reg <= bank_valid;
        end
    end

    always @(posedge clk) begin
        index_reg <= bank_index;
        reset_reg <= up_reset;
    end

    assign train_bank_valid = bank_valid_reg;
    assign train_index      = index_reg;
    assign train_reset      = reset_reg;

endmodule
