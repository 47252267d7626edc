// ---------------------------------------------------------------------------
// bce_tracker_branches.v
// Per-branch live, counted and mispredicted flags
// ---------------------------------------------------------------------------

module bce_tracker_branches (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [127:0] block_write,
    input  wire [127:0] block_source,
    input  wire [3:0]   record_valid,
    input  wire [3:0]   record_low,

    input  wire [255:0] resolve_set,
    input  wire [255:0] resolve_mispredicted,

    input  wire         flush_apply,
    input  wire [127:0] flush_select,
    input  wire         flush_slot,
    input  wire [1:0]   flush_kind,
    input  wire [127:0] block_squash,
    input  wire [127:0] retire_clear,

    output reg  [255:0] branch_live,
    output reg  [255:0] branch_counted,
    output reg  [255:0] branch_mispredicted
);

    reg [255:0] live_next;
    reg [255:0] counted_next;
    reg [255:0] mispredicted_next;

    reg         live_base;
    reg         counted_base;
    reg         mispredicted_base;
    reg         flush_here;
    reg         flush_mark;
    reg         flush_kill;
    reg [7:0]   j;

    integer x;
    integer k;

    // ---- Next state ----------------------------------------------------------

    // Order at one edge: record, resolution, flush
    always @(*) begin
        for (x = 0; x < 128; x = x + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                j = {x[6:0], k[0]};

                if (block_write[x]) begin
                    live_base         = record_valid[2*block_source[x] + k];
                    counted_base      = record_low[2*block_source[x] + k];
                    mispredicted_base = 1'b0;
                end else begin
                    live_base         = branch_live[j];
                    counted_base      = branch_counted[j];
                    mispredicted_base = branch_mispredicted[j];
                end

                flush_here = flush_apply && flush_select[x];
                // A branch flush keeps and marks its branch, a squash from a slot
                // takes that slot and the later one, and a squash after the block
                // keeps both
                flush_mark = flush_here && (flush_kind == 2'd0) && (flush_slot == k[0]);
                flush_kill = flush_here && (((flush_kind == 2'd0) && !flush_slot && (k == 1)) || ((flush_kind == 2'd1) && (!flush_slot || (k == 1))));

                // A retired block leaves the counts at once, unless its id is recorded again at the same edge
                live_next[j]         = live_base && !block_squash[x] && !flush_kill && (block_write[x] || !retire_clear[x]);
                counted_next[j]      = live_next[j] && counted_base && !resolve_set[j] && !flush_mark;
                mispredicted_next[j] = mispredicted_base || resolve_mispredicted[j] || flush_mark;
            end
        end
    end

    // ---- State ---------------------------------------------------------------

    // A counted branch is live, answered low and not yet resolved, which is
    // all that the count reads of the low and resolved flags
    always @(posedge clk) begin
        if (!reset_n) begin
            branch_live    <= 256'd0;
            branch_counted <= 256'd0;
        end else begin
            branch_live    <= live_next;
            branch_counted <= counted_next;
        end
    end

    always @(posedge clk) begin
        branch_mispredicted <= mispredicted_next;
    end

endmodule
