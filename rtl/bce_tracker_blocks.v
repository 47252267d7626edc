// ---------------------------------------------------------------------------
// bce_tracker_blocks.v
// Per-block valid, thread and sequence with squash
// ---------------------------------------------------------------------------

module bce_tracker_blocks (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          test_enable,

    input  wire [127:0]  block_write,
    input  wire [127:0]  block_source,
    input  wire [3:0]    record_thread,
    input  wire [15:0]   record_seq,

    input  wire          flush_apply,
    input  wire [1:0]    flush_thread,
    input  wire [7:0]    flush_seq,
    input  wire [127:0]  flush_select,
    input  wire          flush_slot,
    input  wire [1:0]    flush_kind,

    input  wire [127:0]  retire_clear,

    output reg  [127:0]  block_valid,
    output wire [255:0]  block_thread,
    output wire [1023:0] block_seq,
    output reg  [127:0]  block_squash,
    output wire [127:0]  block_clock
);

    reg         squash_named;
    reg [127:0] squash_old;
    reg [127:0] valid_next;

    integer x;

    // (seq - reference) mod 256 in 1..127
    function younger;
        input [7:0] seq;
        input [7:0] reference;
        reg   [7:0] distance;
        begin
            distance = seq - reference;
            younger  = (distance != 8'd0) && !distance[7];
        end
    endfunction

    // ---- Squash --------------------------------------------------------------

    // A block recorded at the flush edge carries the new epoch, so it is
    // younger than the flush and survives it. A squash from slot 0 takes the
    // named block itself, after a record of its id by another thread at the
    // same edge.
    always @(*) begin
        squash_named = (flush_kind == 2'd1) && !flush_slot;

        for (x = 0; x < 128; x = x + 1) begin
            squash_old[x] = flush_apply && ((block_valid[x] && (block_thread[2*x +: 2] == flush_thread) && younger(block_seq[8*x +: 8], flush_seq)) || (squash_named && flush_select[x]));
            block_squash[x] = !block_write[x] && squash_old[x];
            valid_next[x] = (block_write[x] && !(flush_apply && squash_named && flush_select[x])) || (block_valid[x] && !squash_old[x] && !retire_clear[x]);
        end
    end

    // ---- State ---------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            block_valid <= 128'd0;
        end else begin
            block_valid <= valid_next;
        end
    end

    // ---- Record clocks ---------------------------------------------------------

    // A recorded block loads its thread, seq, checkpoint and predicted
    // directions together and holds them until its id is recorded again, so
    // each block's registers take a gated clock instead of a hold select.
    // The checkpoint module uses the same clocks.
    genvar b;

    generate
        for (b = 0; b < 128; b = b + 1) begin : g_block
            reg [1:0] thread;
            reg [7:0] seq;

            bce_clock_gate u_gate (
                .clk         (clk),
                .enable      (block_write[b]),
                .test_enable (test_enable),
                .gclk        (block_clock[b])
            );

            always @(posedge block_clock[b]) begin
                thread <= record_thread[2*block_source[b] +: 2];
                seq    <= record_seq[8*block_source[b] +: 8];
            end

            assign block_thread[2*b +: 2] = thread;
            assign block_seq[8*b +: 8]    = seq;
        end
    endgenerate

endmodule
