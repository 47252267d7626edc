// ---------------------------------------------------------------------------
// bce_top_hash.v
// Thread histories, index hash and checkpoints
// ---------------------------------------------------------------------------

module bce_top_hash (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  in_valid,
    input  wire [63:0] in_pc,
    input  wire [11:0] in_tage,
    input  wire [31:0] in_margin,
    input  wire [3:0]  in_pred,
    input  wire [13:0] in_block,
    input  wire [3:0]  in_thread,
    input  wire [7:0]  in_epoch,

    input  wire        rep_valid,
    input  wire [1:0]  rep_thread,
    input  wire [15:0] rep_history,

    output wire [3:0]  hash_valid,
    output wire [15:0] hash_bank_valid,
    output wire [59:0] hash_index,
    output wire [11:0] hash_tage,
    output wire [31:0] hash_margin,
    output wire [3:0]  hash_pred,
    output wire [13:0] hash_block,
    output wire [3:0]  hash_thread,
    output wire [7:0]  hash_epoch,
    output wire [31:0] hash_checkpoint
);

    reg        local_reset_n;
    reg [63:0] history;

    reg [3:0]  valid_reg;
    reg [15:0] bank_valid_reg;
    reg [59:0] index_reg;
    reg [11:0] tage_reg;
    reg [31:0] margin_reg;
    reg [3:0]  pred_reg;
    reg [13:0] block_reg;
    reg [3:0]  thread_reg;
    reg [7:0]  epoch_reg;
    reg [31:0] checkpoint_reg;

    wire [59:0] index;
    wire [15:0] bank_valid;
    wire [31:0] checkpoint;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    // ---- Thread histories ----------------------------------------------------

    // Directions enter in slot order, and a repair from the tracker replaces
    // whatever the same edge would have shifted in.
    genvar thread;
    generate
        for (thread = 0; thread < 4; thread = thread + 1) begin : g_history
            reg [15:0] next_history;
            integer    position;

            always @(*) begin
                next_history = history[16*thread +: 16];
                for (position = 0; position < 4; position = position + 1) begin
                    if (in_valid[position] && (in_thread[2*(position/2) +: 2] == thread)) begin
                        next_history = {next_history[14:0], in_pred[position]};
                    end
                end
                if (rep_valid && (rep_thread == thread)) begin
                    next_history = rep_history;
                end
            end

            always @(posedge clk) begin
                if (!local_reset_n) begin
                    history[16*thread +: 16] <= 16'd0;
                end else begin
                    history[16*thread +: 16] <= next_history;
                end
            end
        end
    endgenerate

    // ---- Index hash ----------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_hash
            wire [1:0]  slot_thread  = in_thread[2*(slot/2) +: 2];
            wire [15:0] slot_history = history[{slot_thread, 4'b0000} +: 16];
            wire [15:0] mixed        = in_pc[16*slot +: 16] ^ {slot_history[7:0], slot_history[15:8]};

            assign index[15*slot +: 15] = {mixed[14] ^ mixed[15], mixed[13:0]};

            assign bank_valid[slot]      = in_valid[slot] && (mixed[1:0] == 2'd0);
            assign bank_valid[4 + slot]  = in_valid[slot] && (mixed[1:0] == 2'd1);
            assign bank_valid[8 + slot]  = in_valid[slot] && (mixed[1:0] == 2'd2);
            assign bank_valid[12 + slot] = in_valid[slot] && (mixed[1:0] == 2'd3);
        end
    endgenerate

    // ---- Checkpoints ---------------------------------------------------------

    // Block 1 of the same thread sees the valid branches of block 0 already
    // shifted in.
    wire [15:0] block0_history = history[{in_thread[1:0], 4'b0000} +: 16];
    wire [15:0] block1_history = history[{in_thread[3:2], 4'b0000} +: 16];
    wire        same_thread    = (in_thread[1:0] == in_thread[3:2]);

    reg [15:0] block1_checkpoint;

    always @(*) begin
        block1_checkpoint = block1_history;
        if (same_thread && in_valid[0]) begin
            block1_checkpoint = {block1_checkpoint[14:0], in_pred[0]};
        end
        if (same_thread && in_valid[1]) begin
            block1_checkpoint = {block1_checkpoint[14:0], in_pred[1]};
        end
    end

    assign checkpoint = {block1_checkpoint, block0_history};

    // ---- Hash register -------------------------------------------------------

    always @(posedge clk) begin
        if (!local_reset_n) begin
            valid_reg      <= 4'd0;
            bank_valid_reg <= 16'd0;
        end else begin
            valid_reg      <= in_valid;
            bank_valid_reg <= bank_valid;
        end
    end

    always @(posedge clk) begin
        index_reg      <= index;
        tage_reg       <= in_tage;
        margin_reg     <= in_margin;
        pred_reg       <= in_pred;
        block_reg      <= in_block;
        thread_reg     <= in_thread;
        epoch_reg      <= in_epoch;
        checkpoint_reg <= checkpoint;
    end

    assign hash_valid      = valid_reg;
    assign hash_bank_valid = bank_valid_reg;
    assign hash_index      = index_reg;
    assign hash_tage       = tage_reg;
    assign hash_margin     = margin_reg;
    assign hash_pred       = pred_reg;
    assign hash_block      = block_reg;
    assign hash_thread     = thread_reg;
    assign hash_epoch      = epoch_reg;
    assign hash_checkpoint = checkpoint_reg;

endmodule
