// ---------------------------------------------------------------------------
// bce_bank_prefix.v
// Log-depth search for set bits below each position
// ---------------------------------------------------------------------------

module bce_bank_prefix #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-2:0] bits,
    output wire [WIDTH-1:0] below
);

    function integer levels;
        input integer width;
        begin
            levels = 0;
            while ((1 << levels) < width) begin
                levels = levels + 1;
            end
        end
    endfunction

    localparam LEVELS = levels(WIDTH);

    wire [WIDTH-1:0] stage [0:LEVELS];

    assign stage[0] = {bits, 1'b0};

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_join
                    assign stage[level+1][i] = stage[level][i] | stage[level][i - (1 << level)];
                end else begin : g_pass
                    assign stage[level+1][i] = stage[level][i];
                end
            end
        end
    endgenerate

    assign below = stage[LEVELS];

endmodule
