// ---------------------------------------------------------------------------
// bce_bank_ring.v
// Ring node and configuration registers of a bank
// ---------------------------------------------------------------------------

module bce_bank_ring (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [2:0]  node_id,
    input  wire [15:0] ring_in,
    output wire [15:0] ring_out,
    input  wire [63:0] status,
    output wire [30:0] cfg
);

    localparam [7:0] ADDR_VOTE_TABLE       = 8'h00;
    localparam [7:0] ADDR_CTR_THRESHOLD    = 8'h01;
    localparam [7:0] ADDR_TAGE_THRESHOLD   = 8'h02;
    localparam [7:0] ADDR_MARGIN_THRESHOLD = 8'h03;
    localparam [7:0] ADDR_WB_IDLE          = 8'h04;
    localparam [7:0] ADDR_LOOKUPS_LOST     = 8'h10;
    localparam [7:0] ADDR_LOST_TO_FILL     = 8'h11;
    localparam [7:0] ADDR_UPDATES_APPLIED  = 8'h12;
    localparam [7:0] ADDR_UPDATES_DROPPED  = 8'h13;

    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    reg  [15:0] reg_rdata;

    wire [7:0]  vote_table;
    wire [3:0]  ctr_threshold;
    wire [2:0]  tage_threshold;
    wire [7:0]  margin_threshold;
    wire [7:0]  wb_idle;

    bce_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (rst_n),
        .node_id    (node_id),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    // ---- Configuration registers ---------------------------------------------

    bce_bank_cfg_reg #(
        .WIDTH (8),
        .RESET (8'hE8)
    ) u_vote_table (
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (reg_write && (reg_addr == ADDR_VOTE_TABLE)),
        .data        (reg_wdata[7:0]),
        .value       (vote_table)
    );

    bce_bank_cfg_reg #(
        .WIDTH (4),
        .RESET (4'h8)
    ) u_ctr_threshold (
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (reg_write && (reg_addr == ADDR_CTR_THRESHOLD)),
        .data        (reg_wdata[3:0]),
        .value       (ctr_threshold)
    );

    bce_bank_cfg_reg #(
        .WIDTH (3),
        .RESET (3'h4)
    ) u_tage_threshold (
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (reg_write && (reg_addr == ADDR_TAGE_THRESHOLD)),
        .data        (reg_wdata[2:0]),
        .value       (tage_threshold)
    );

    bce_bank_cfg_reg #(
        .WIDTH (8),
        .RESET (8'h20)
    ) u_margin_threshold (
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (reg_write && (reg_addr == ADDR_MARGIN_THRESHOLD)),
        .data        (reg_wdata[7:0]),
        .value       (margin_threshold)
    );

    bce_bank_cfg_reg #(
        .WIDTH (8),
        .RESET (8'h10)
    ) u_wb_idle (
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (reg_write && (reg_addr == ADDR_WB_IDLE)),
        .data        (reg_wdata[7:0]),
        .value       (wb_idle)
    );

    assign cfg = {wb_idle, margin_threshold, tage_threshold, ctr_threshold, vote_table};

    // ---- Read data -----------------------------------------------------------

    always @(*) begin
        case (reg_addr)
            ADDR_VOTE_TABLE:       reg_rdata = {8'd0, vote_table};
            ADDR_CTR_THRESHOLD:    reg_rdata = {12'd0, ctr_threshold};
            ADDR_TAGE_THRESHOLD:   reg_rdata = {13'd0, tage_threshold};
            ADDR_MARGIN_THRESHOLD: reg_rdata = {8'd0, margin_threshold};
            ADDR_WB_IDLE:          reg_rdata = {8'd0, wb_idle};
            ADDR_LOOKUPS_LOST:     reg_rdata = status[15:0];
            ADDR_LOST_TO_FILL:     reg_rdata = status[31:16];
            ADDR_UPDATES_APPLIED:  reg_rdata = status[47:32];
            ADDR_UPDATES_DROPPED:  reg_rdata = status[63:48];
            default:               reg_rdata = 16'd0;
        endcase
    end

endmodule
