// ---------------------------------------------------------------------------
// bce_tracker_checkpoint.v
// History checkpoints per block and flush repair
// ---------------------------------------------------------------------------

module bce_tracker_checkpoint (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [127:0] block_write,
    input  wire [127:0] block_source,
    input  wire [29:0]  record_checkpoint,
    input  wire [3:0]   record_pred,

    input  wire         flush_apply,
    input  wire [1:0]   flush_thread,
    input  wire [127:0] flush_select,
    input  wire         flush_slot,
    input  wire         flush_taken,
    input  wire [255:0] branch_live,

    output reg          rep_valid,
    output reg  [1:0]   rep_thread,
    output reg  [15:0]  rep_history
);

    // Low 15 bits of each checkpoint and the first branch's direction
    reg [1919:0] history;
    reg [127:0]  first_pred;

    integer x;

    // ---- Storage -------------------------------------------------------------

    always @(posedge clk) begin
        for (x = 0; x < 128; x = x + 1) begin
            if (block_write[x]) begin
                history[15*x +: 15] <= record_checkpoint[15*block_source[x] +: 15];
                first_pred[x]       <= record_pred[2*block_source[x]];
            end
        end
    end

    // ---- Repair --------------------------------------------------------------

    reg  [14:0] base;
    reg         older_valid;
    reg         older_pred;

    always @(*) begin
        base        = 15'd0;
        older_valid = 1'b0;
        older_pred  = 1'b0;
        for (x = 0; x < 128; x = x + 1) begin
            base        = base | ({15{flush_select[x]}} & history[15*x +: 15]);
            older_valid = older_valid | (flush_select[x] & branch_live[2*x]);
            older_pred  = older_pred | (flush_select[x] & first_pred[x]);
        end
    end

    // Branch 0 of a valid block is live exactly when it was valid at record
    wire [15:0] repair = (flush_slot && older_valid) ? {base[13:0], older_pred, flush_taken} : {base, flush_taken};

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
