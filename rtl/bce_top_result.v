// ---------------------------------------------------------------------------
// bce_top_result.v
// Result collection, output registers and record packet
// ---------------------------------------------------------------------------

module bce_top_result (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  hash_valid,
    input  wire [59:0] hash_index,
    input  wire [3:0]  hash_pred,
    input  wire [13:0] hash_block,
    input  wire [3:0]  hash_thread,
    input  wire [7:0]  hash_epoch,
    input  wire [31:0] hash_checkpoint,

    input  wire [15:0] bank_high,

    output wire [3:0]  fe_conf_valid,
    output wire [3:0]  fe_conf_high,

    output wire [1:0]  rec_present,
    output wire [13:0] rec_block,
    output wire [3:0]  rec_thread,
    output wire [7:0]  rec_epoch,
    output wire [31:0] rec_checkpoint,
    output wire [3:0]  rec_valid,
    output wire [3:0]  rec_pred,
    output wire [3:0]  rec_low,
    output wire [59:0] rec_index
);

    localparam DATA_WIDTH = 122;
    localparam DEPTH      = 4;

    reg                        local_reset_n;
    reg [4*DEPTH-1:0]          stage_valid;
    reg [DATA_WIDTH*DEPTH-1:0] stage_data;
    reg [15:0]                 collect;

    reg [3:0]  conf_valid_reg;
    reg [3:0]  conf_high_reg;
    reg [3:0]  record_valid_reg;
    reg [1:0]  present_reg;
    reg [13:0] block_reg;
    reg [3:0]  thread_reg;
    reg [7:0]  epoch_reg;
    reg [31:0] checkpoint_reg;
    reg [3:0]  pred_reg;
    reg [3:0]  low_reg;
    reg [59:0] index_reg;

    always @(posedge clk) begin
        local_reset_n <= rst_n;
    end

    // ---- Lookup delay --------------------------------------------------------

    // The lookup fields wait here while the banks work, from the bank input
    // register to the collect register.
    wire [DATA_WIDTH-1:0] hash_data = {hash_checkpoint, hash_epoch, hash_thread, hash_block, hash_pred, hash_index};

    always @(posedge clk) begin
        if (!local_reset_n) begin
            stage_valid <= {4*DEPTH{1'b0}};
        end else begin
            stage_valid <= {stage_valid[4*(DEPTH-1)-1:0], hash_valid};
        end
    end

    always @(posedge clk) begin
        stage_data <= {stage_data[DATA_WIDTH*(DEPTH-1)-1:0], hash_data};
    end

    wire [3:0]            late_valid = stage_valid[4*(DEPTH-1) +: 4];
    wire [DATA_WIDTH-1:0] late_data  = stage_data[DATA_WIDTH*(DEPTH-1) +: DATA_WIDTH];

    wire [59:0] late_index      = late_data[59:0];
    wire [3:0]  late_pred       = late_data[63:60];
    wire [13:0] late_block      = late_data[77:64];
    wire [3:0]  late_thread     = late_data[81:78];
    wire [7:0]  late_epoch      = late_data[89:82];
    wire [31:0] late_checkpoint = late_data[121:90];

    // ---- Collect register ----------------------------------------------------

    always @(posedge clk) begin
        collect <= bank_high;
    end

    // ---- Result select -------------------------------------------------------

    wire [3:0] high;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_select
            wire [1:0] bank = late_index[15*slot +: 2];

            assign high[slot] = late_valid[slot] && collect[{bank, 2'b00} + slot];
        end
    endgenerate

    // ---- Output and record registers -----------------------------------------

    always @(posedge clk) begin
        if (!local_reset_n) begin
            conf_valid_reg   <= 4'd0;
            conf_high_reg    <= 4'd0;
            record_valid_reg <= 4'd0;
            present_reg      <= 2'd0;
        end else begin
            conf_valid_reg   <= late_valid;
            conf_high_reg    <= high;
            record_valid_reg <= late_valid;
            present_reg      <= {|late_valid[3:2], |late_valid[1:0]};
        end
    end

    always @(posedge clk) begin
        block_reg      <= late_block;
        thread_reg     <= late_thread;
        epoch_reg      <= late_epoch;
        checkpoint_reg <= late_checkpoint;
        pred_reg       <= late_pred;
        low_reg        <= late_valid & ~high;
        index_reg      <= late_index;
    end

    assign fe_conf_valid  = conf_valid_reg;
    assign fe_conf_high   = conf_high_reg;
    assign rec_present    = present_reg;
    assign rec_block      = block_reg;
    assign rec_thread     = thread_reg;
    assign rec_epoch      = epoch_reg;
    assign rec_checkpoint = checkpoint_reg;
    assign rec_valid      = record_valid_reg;
    assign rec_pred       = pred_reg;
    assign rec_low        = low_reg;
    assign rec_index      = index_reg;

endmodule
