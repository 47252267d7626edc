// ---------------------------------------------------------------------------
// bce_tracker_checkpoint.v
// History checkpoints per block and flush repair
// ---------------------------------------------------------------------------

module bce_tracker_checkpoint (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [127:0] block_clock,
    input  wire [127:0] block_source,
    input  wire [31:0]  record_checkpoint,
    input  wire [3:0]   record_pred,

    input  wire         flush_apply,
    input  wire [1:0]   flush_thread,
    input  wire [127:0] flush_select,
    input  wire         flush_slot,
    input  wire         flush_taken,
    input  wire [1:0]   flush_kind,
    input  wire [255:0] branch_live,
    input  wire [255:0] branch_mispredicted,

    output reg          rep_valid,
    output reg  [1:0]   rep_thread,
    output reg  [15:0]  rep_history
);

    // Checkpoints and predicted directions by block
    wire [2047:0] history;
    wire [255:0]  predicted;

    integer x;

    // ---- Storage -------------------------------------------------------------

    // Each block's clock ticks only when the block is recorded
    genvar b;

    generate
        for (b = 0; b < 128; b = b + 1) begin : g_block
            reg [15:0] checkpoint;
            reg [1:0]  direction;

            always @(posedge block_clock[b]) begin
                checkpoint <= record_checkpoint[16*block_source[b] +: 16];
                direction  <= record_pred[2*block_source[b] +: 2];
            end

            assign history[16*b +: 16] = checkpoint;
            assign predicted[2*b +: 2] = direction;
        end
    endgenerate

    // ---- Repair --------------------------------------------------------------

    reg  [15:0] base;
    reg  [1:0]  kept_live;
    reg  [1:0]  kept_direction;

    // A kept branch adds its actual direction, which is the predicted one
    // unless it is already marked mispredicted
    always @(*) begin
        base           = 16'd0;
        kept_live      = 2'b00;
        kept_direction = 2'b00;
        for (x = 0; x < 128; x = x + 1) begin
            base           = base | ({16{flush_select[x]}} & history[16*x +: 16]);
            kept_live      = kept_live | ({2{flush_select[x]}} & branch_live[2*x +: 2]);
            kept_direction = kept_direction | ({2{flush_select[x]}} & (predicted[2*x +: 2] ^ branch_mispredicted[2*x +: 2]));
        end
    end

    wire [15:0] after_first  = kept_live[0] ? {base[14:0], kept_direction[0]} : base;
    wire [15:0] after_second = kept_live[1] ? {after_first[14:0], kept_direction[1]} : after_first;

    reg  [15:0] repair;

    always @(*) begin
        case (flush_kind)
            2'd0:    repair = flush_slot ? {after_first[14:0], flush_taken} : {base[14:0], flush_taken};
            2'd1:    repair = flush_slot ? after_first : base;
            default: repair = after_second;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            rep_valid <= 1'b0;
        end else begin
            rep_valid <= flush_apply;
        end
    end

    always @(posedge clk) begin
        rep_thread  <= flush_thread;
        rep_history <= repair;
    end

endmodule
