// ---------------------------------------------------------------------------
// bce_tracker_record.v
// Record input register, epoch check and payload write
// ---------------------------------------------------------------------------

module bce_tracker_record (
    input  wire          clk,
    input  wire          reset_n,

    input  wire [1:0]    rec_present,
    input  wire [13:0]   rec_block,
    input  wire [3:0]    rec_thread,
    input  wire [7:0]    rec_epoch,
    input  wire [31:0]   rec_checkpoint,
    input  wire [3:0]    rec_valid,
    input  wire [3:0]    rec_pred,
    input  wire [3:0]    rec_low,
    input  wire [59:0]   rec_index,

    input  wire [15:0]   epoch,
    input  wire          flush_apply,
    input  wire [1:0]    flush_thread,
    input  wire [7:0]    flush_seq,
    input  wire          flush_slot,
    input  wire [1:0]    flush_kind,

    output reg  [127:0]  block_write,
    output reg  [127:0]  block_source,
    output wire [3:0]    record_thread,
    output wire [15:0]   record_seq,
    output wire [31:0]   record_checkpoint,
    output wire [3:0]    record_valid,
    output wire [3:0]    record_pred,
    output wire [3:0]    record_low,

    output reg  [1:0]    payload_write_enable,
    output reg  [11:0]   payload_write_address,
    output reg  [127:0]  payload_write_data
);

    reg [1:0]  present_q;
    reg [13:0] block_q;
    reg [3:0]  thread_q;
    reg [7:0]  epoch_q;
    reg [31:0] checkpoint_q;
    reg [3:0]  valid_q;
    reg [3:0]  pred_q;
    reg [3:0]  low_q;
    reg [59:0] index_q;

    reg [31:0] allocation;
    reg [31:0] allocation_base;
    reg [7:0]  allocation_next;
    reg [31:0] allocation_update;
    reg [1:0]  recorded;
    reg [3:0]  current;
    reg        bumped;
    reg        take0;
    reg        take1;

    integer b;
    integer x;
    integer a;
    integer t;

    // ---- Input register ------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            present_q <= 2'b00;
        end else begin
            present_q <= rec_present;
        end
    end

    always @(posedge clk) begin
        block_q      <= rec_block;
        thread_q     <= rec_thread;
        epoch_q      <= rec_epoch;
        checkpoint_q <= rec_checkpoint;
        valid_q      <= rec_valid;
        pred_q       <= rec_pred;
        low_q        <= rec_low;
        index_q      <= rec_index;
    end

    // ---- Epoch check ---------------------------------------------------------

    // A flush applied at the same edge counts. Both compares are made ahead
    // of the late flush decision, which then only selects one.
    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            current     = epoch[4*thread_q[2*b +: 2] +: 4];
            bumped      = flush_apply && (flush_thread == thread_q[2*b +: 2]);
            recorded[b] = present_q[b] && (bumped ? (epoch_q[4*b +: 4] == current + 4'd1) : (epoch_q[4*b +: 4] == current));
        end
    end

    // ---- Sequence allocation -------------------------------------------------

    // Each thread numbers its own blocks, and a flush sets the thread's count
    // back to just after the last block it keeps. The live blocks of a thread
    // then hold consecutive numbers, however long an old block waits, so the
    // modulo-256 age compare stays exact.
    wire [7:0] flush_next = flush_seq + {7'd0, !((flush_kind == 2'd1) && !flush_slot)};

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            allocation_base[8*t +: 8] = (flush_apply && (flush_thread == t[1:0])) ? flush_next : allocation[8*t +: 8];
        end
    end

    wire       same_thread = (thread_q[1:0] == thread_q[3:2]);
    wire [7:0] seq0        = allocation_base[8*thread_q[1:0] +: 8];
    wire [7:0] seq1        = allocation_base[8*thread_q[3:2] +: 8] + {7'd0, recorded[0] && same_thread};

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            allocation_next = allocation_base[8*t +: 8];

            if (recorded[0] && (thread_q[1:0] == t[1:0])) begin
                allocation_next = allocation_next + 8'd1;
            end

            if (recorded[1] && (thread_q[3:2] == t[1:0])) begin
                allocation_next = allocation_next + 8'd1;
            end

            allocation_update[8*t +: 8] = allocation_next;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            allocation <= 32'd0;
        end else begin
            allocation <= allocation_update;
        end
    end

    // ---- Block select --------------------------------------------------------

    // Block 1 wins when both name one id
    always @(*) begin
        for (x = 0; x < 128; x = x + 1) begin
            block_write[x]  = (recorded[0] && (block_q[6:0] == x[6:0])) || (recorded[1] && (block_q[13:7] == x[6:0]));
            block_source[x] = recorded[1] && (block_q[13:7] == x[6:0]);
        end
    end

    assign record_thread     = thread_q;
    assign record_seq        = {seq1, seq0};
    assign record_checkpoint = checkpoint_q;
    assign record_valid      = valid_q;
    assign record_pred       = pred_q;
    assign record_low        = low_q;

    // ---- Payload write -------------------------------------------------------

    // Branch k at bit 18k (index, valid, pred, low), thread at bit 36
    wire [63:0] word0 = {26'd0, thread_q[1:0],
                         low_q[1], pred_q[1], valid_q[1], index_q[29:15],
                         low_q[0], pred_q[0], valid_q[0], index_q[14:0]};
    wire [63:0] word1 = {26'd0, thread_q[3:2],
                         low_q[3], pred_q[3], valid_q[3], index_q[59:45],
                         low_q[2], pred_q[2], valid_q[2], index_q[44:30]};

    // Block 0 keeps the array when both blocks name it
    always @(*) begin
        for (a = 0; a < 2; a = a + 1) begin
            take0 = recorded[0] && (block_q[0] == a[0]);
            take1 = recorded[1] && (block_q[7] == a[0]);
            payload_write_enable[a]         = take0 || take1;
            payload_write_address[6*a +: 6] = take0 ? block_q[6:1] : block_q[13:8];
            payload_write_data[64*a +: 64]  = take0 ? word0 : word1;
        end
    end

endmodule
