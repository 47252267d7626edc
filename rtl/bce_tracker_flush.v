// ---------------------------------------------------------------------------
// bce_tracker_flush.v
// Flush input register, flushing block lookup and epochs
// ---------------------------------------------------------------------------

module bce_tracker_flush (
    input  wire          clk,
    input  wire          reset_n,

    input  wire          fl_valid,
    input  wire [1:0]    fl_thread,
    input  wire [6:0]    fl_block,
    input  wire          fl_slot,
    input  wire          fl_taken,
    input  wire [1:0]    fl_kind,

    input  wire [127:0]  block_valid,
    input  wire [255:0]  block_thread,
    input  wire [1023:0] block_seq,

    output reg           flush_apply,
    output wire [1:0]    flush_thread,
    output reg  [127:0]  flush_select,
    output wire          flush_slot,
    output wire          flush_taken,
    output wire [1:0]    flush_kind,
    output reg  [7:0]    flush_seq,
    output reg  [15:0]   epoch
);

    reg        valid_q;
    reg [1:0]  thread_q;
    reg        slot_q;
    reg        taken_q;
    reg [1:0]  kind_q;

    reg [15:0] epoch_next;

    reg        found_valid;
    reg [1:0]  found_thread;

    integer t;
    integer x;

    // ---- Input register ------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= fl_valid;
        end
    end

    // The block id is decoded ahead of the register to keep the 128-way
    // selects of the squash and repair paths off the id's fanout.
    always @(posedge clk) begin
        thread_q <= fl_thread;
        slot_q   <= fl_slot;
        taken_q  <= fl_taken;
        kind_q   <= fl_kind;
        for (x = 0; x < 128; x = x + 1) begin
            flush_select[x] <= (fl_block == x[6:0]);
        end
    end

    // ---- Flushing block ------------------------------------------------------

    always @(*) begin
        found_valid  = 1'b0;
        found_thread = 2'd0;
        flush_seq    = 8'd0;
        for (x = 0; x < 128; x = x + 1) begin
            found_valid  = found_valid | (flush_select[x] & block_valid[x]);
            found_thread = found_thread | ({2{flush_select[x]}} & block_thread[2*x +: 2]);
            flush_seq    = flush_seq | ({8{flush_select[x]}} & block_seq[8*x +: 8]);
        end
        flush_apply = valid_q && found_valid && (found_thread == thread_q);
    end

    assign flush_thread = thread_q;
    assign flush_slot   = slot_q;
    assign flush_taken  = taken_q;
    assign flush_kind   = kind_q;

    // ---- Epochs --------------------------------------------------------------

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            epoch_next[4*t +: 4] = epoch[4*t +: 4] + {3'd0, flush_apply && (thread_q == t[1:0])};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            epoch <= 16'd0;
        end else begin
            epoch <= epoch_next;
        end
    end

endmodule
