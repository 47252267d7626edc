// ---------------------------------------------------------------------------
// bce_tracker_checkpoint.v
// History checkpoints per block and flush repair
// ---------------------------------------------------------------------------

module bce_tracker_checkpoint (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [127:0] block_write,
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
    reg [2047:0] history;
    reg [255:0]  predicted;

    integer x;

    // ---- Storage -------------------------------------------------------------

    always @(posedge clk) begin
        for (x = 0; x < 128; x = x + 1) begin
            if (block_write[x]) begin
                history[16*x +: 16]  <= record_checkpoint[16*block_source[x] +: 16];
                predicted[2*x +: 2]  <= record_pred[2*block_source[x] +: 2];
            end
        end
    end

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
