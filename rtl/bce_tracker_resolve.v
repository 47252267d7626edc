// ---------------------------------------------------------------------------
// bce_tracker_resolve.v
// Resolution input register and branch decode
// ---------------------------------------------------------------------------

module bce_tracker_resolve (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [3:0]   res_valid,
    input  wire [27:0]  res_block,
    input  wire [3:0]   res_slot,
    input  wire [3:0]   res_mispred,

    input  wire [127:0] block_valid,

    output reg  [255:0] resolve_set,
    output reg  [255:0] resolve_mispredicted
);

    reg [3:0]  valid_q;
    reg [27:0] block_q;
    reg [3:0]  slot_q;
    reg [3:0]  mispred_q;

    reg        hit;

    integer x;
    integer k;
    integer i;

    // ---- Input register ------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 4'd0;
        end else begin
            valid_q <= res_valid;
        end
    end

    always @(posedge clk) begin
        block_q   <= res_block;
        slot_q    <= res_slot;
        mispred_q <= res_mispred;
    end

    // ---- Branch decode -------------------------------------------------------

    // Validity is taken before a record at the same edge, so a block named
    // before it is recorded ignores the resolution.
    always @(*) begin
        for (x = 0; x < 128; x = x + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                resolve_set[2*x + k]          = 1'b0;
                resolve_mispredicted[2*x + k] = 1'b0;
                for (i = 0; i < 4; i = i + 1) begin
                    hit = valid_q[i] && (block_q[7*i +: 7] == x[6:0]) && (slot_q[i] == k[0]) && block_valid[x];
                    resolve_set[2*x + k]          = resolve_set[2*x + k] || hit;
                    resolve_mispredicted[2*x + k] = resolve_mispredicted[2*x + k] || (hit && mispred_q[i]);
                end
            end
        end
    end

endmodule
