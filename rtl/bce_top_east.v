// ---------------------------------------------------------------------------
// bce_top_east.v
// Back-end port registers at the east edge
// ---------------------------------------------------------------------------

module bce_top_east (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_ready,

    input  wire [3:0]  be_res_valid,
    input  wire [27:0] be_res_block,
    input  wire [3:0]  be_res_slot,
    input  wire [3:0]  be_res_mispred,
    input  wire [1:0]  be_ret_valid,
    input  wire [13:0] be_ret_block,
    input  wire        be_flush_valid,
    input  wire [1:0]  be_flush_thread,
    input  wire [6:0]  be_flush_block,
    input  wire        be_flush_slot,
    input  wire        be_flush_taken,
    input  wire [1:0]  be_flush_kind,

    output wire [3:0]  res_valid,
    output wire [27:0] res_block,
    output wire [3:0]  res_slot,
    output wire [3:0]  res_mispred,
    output wire [1:0]  ret_valid,
    output wire [13:0] ret_block,
    output wire        fl_valid,
    output wire [1:0]  fl_thread,
    output wire [6:0]  fl_block,
    output wire        fl_slot,
    output wire        fl_taken,
    output wire [1:0]  fl_kind
);

    reg        local_reset_n;

    reg [3:0]  res_valid_reg;
    reg [27:0] res_block_reg;
    reg [3:0]  res_slot_reg;
    reg [3:0]  res_mispred_reg;
    reg [1:0]  ret_valid_reg;
    reg [13:0] ret_block_reg;
    reg        fl_valid_reg;
    reg [1:0]  fl_thread_reg;
    reg [6:0]  fl_block_reg;
    reg        fl_slot_reg;
    reg        fl_taken_reg;
    reg [1:0]  fl_kind_reg;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    // ---- Event valids --------------------------------------------------------

    always @(posedge clk) begin
        if (!local_reset_n) begin
            res_valid_reg <= 4'd0;
            ret_valid_reg <= 2'd0;
            fl_valid_reg  <= 1'b0;
        end else begin
            res_valid_reg <= be_res_valid & {4{fe_ready}};
            ret_valid_reg <= be_ret_valid & {2{fe_ready}};
            fl_valid_reg  <= be_flush_valid & fe_ready;
        end
    end

    // ---- Event fields --------------------------------------------------------

    always @(posedge clk) begin
        res_block_reg   <= be_res_block;
        res_slot_reg    <= be_res_slot;
        res_mispred_reg <= be_res_mispred;
        ret_block_reg   <= be_ret_block;
        fl_thread_reg   <= be_flush_thread;
        fl_block_reg    <= be_flush_block;
        fl_slot_reg     <= be_flush_slot;
        fl_taken_reg    <= be_flush_taken;
        fl_kind_reg     <= be_flush_kind;
    end

    assign res_valid   = res_valid_reg;
    assign res_block   = res_block_reg;
    assign res_slot    = res_slot_reg;
    assign res_mispred = res_mispred_reg;
    assign ret_valid   = ret_valid_reg;
    assign ret_block   = ret_block_reg;
    assign fl_valid    = fl_valid_reg;
    assign fl_thread   = fl_thread_reg;
    assign fl_block    = fl_block_reg;
    assign fl_slot     = fl_slot_reg;
    assign fl_taken    = fl_taken_reg;
    assign fl_kind     = fl_kind_reg;

endmodule
