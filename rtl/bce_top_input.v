// ---------------------------------------------------------------------------
// bce_top_input.v
// Lookup input registers and per-thread flush epochs
// ---------------------------------------------------------------------------

module bce_top_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_ready,

    input  wire [3:0]  fe_valid,
    input  wire [63:0] fe_pc,
    input  wire [11:0] fe_tage,
    input  wire [31:0] fe_margin,
    input  wire [3:0]  fe_pred_taken,
    input  wire [13:0] fe_block_id,
    input  wire [3:0]  fe_thread,

    input  wire        rep_valid,
    input  wire [1:0]  rep_thread,

    output wire [3:0]  in_valid,
    output wire [63:0] in_pc,
    output wire [11:0] in_tage,
    output wire [31:0] in_margin,
    output wire [3:0]  in_pred,
    output wire [13:0] in_block,
    output wire [3:0]  in_thread,
    output wire [7:0]  in_epoch
);

    reg        local_reset_n;
    reg [15:0] epoch;

    reg [3:0]  valid_reg;
    reg [63:0] pc_reg;
    reg [11:0] tage_reg;
    reg [31:0] margin_reg;
    reg [3:0]  pred_reg;
    reg [13:0] block_reg;
    reg [3:0]  thread_reg;
    reg [7:0]  epoch_reg;

    wire [7:0] epoch_tag;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    // ---- Flush epochs --------------------------------------------------------

    // An epoch moves when the repaired history arrives from the tracker, one
    // edge after the tracker moves its own copy.
    genvar thread;
    generate
        for (thread = 0; thread < 4; thread = thread + 1) begin : g_epoch
            always @(posedge clk) begin
                if (!local_reset_n) begin
                    epoch[4*thread +: 4] <= 4'd0;
                end else if (rep_valid && (rep_thread == thread)) begin
                    epoch[4*thread +: 4] <= epoch[4*thread +: 4] + 4'd1;
                end
            end
        end
    endgenerate

    // ---- Epoch tags ----------------------------------------------------------

    genvar block;
    generate
        for (block = 0; block < 2; block = block + 1) begin : g_tag
            assign epoch_tag[4*block +: 4] = epoch[{fe_thread[2*block +: 2], 2'b00} +: 4];
        end
    endgenerate

    // ---- Input registers -----------------------------------------------------

    always @(posedge clk) begin
        if (!local_reset_n) begin
            valid_reg <= 4'd0;
        end else begin
            valid_reg <= fe_valid & {4{fe_ready}};
        end
    end

    always @(posedge clk) begin
        pc_reg     <= fe_pc;
        tage_reg   <= fe_tage;
        margin_reg <= fe_margin;
        pred_reg   <= fe_pred_taken;
        block_reg  <= fe_block_id;
        thread_reg <= fe_thread;
        epoch_reg  <= epoch_tag;
    end

    assign in_valid  = valid_reg;
    assign in_pc     = pc_reg;
    assign in_tage   = tage_reg;
    assign in_margin = margin_reg;
    assign in_pred   = pred_reg;
    assign in_block  = block_reg;
    assign in_thread = thread_reg;
    assign in_epoch  = epoch_reg;

endmodule
