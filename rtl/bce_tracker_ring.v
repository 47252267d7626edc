// ---------------------------------------------------------------------------
// bce_tracker_ring.v
// Tracker ring node, registers and clock crossing
// ---------------------------------------------------------------------------

module bce_tracker_ring (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire [15:0] ring_in,
    output wire [15:0] ring_out,

    input  wire        clk,
    input  wire        core_reset_n,
    input  wire [67:0] status_core,
    output wire [2:0]  prio_shift,
    output wire [35:0] throttle_limit,
    output wire        config_valid
);

    localparam [2:0] NODE_ID = 3'd3;

    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    reg  [15:0] reg_rdata;

    reg  [2:0]  prio_shift_ring;
    reg  [35:0] throttle_ring;
    wire [67:0] status_ring;
    wire [38:0] config_core;

    // ---- Ring node -----------------------------------------------------------

    bce_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .node_id    (NODE_ID),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    // ---- Configuration registers ---------------------------------------------

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            prio_shift_ring <= 3'd3;
            throttle_ring   <= 36'd0;
        end else if (reg_write) begin
            case (reg_addr)
                8'h00:   prio_shift_ring      <= reg_wdata[2:0];
                8'h01:   throttle_ring[8:0]   <= reg_wdata[8:0];
                8'h02:   throttle_ring[17:9]  <= reg_wdata[8:0];
                8'h03:   throttle_ring[26:18] <= reg_wdata[8:0];
                8'h04:   throttle_ring[35:27] <= reg_wdata[8:0];
                default: ;
            endcase
        end
    end

    // ---- Read data -----------------------------------------------------------

    // Status word: queued [15:0], dropped [31:16], counts from 32 in 9-bit steps
    always @(*) begin
        case (reg_addr)
            8'h00:   reg_rdata = {13'd0, prio_shift_ring};
            8'h01:   reg_rdata = {7'd0, throttle_ring[8:0]};
            8'h02:   reg_rdata = {7'd0, throttle_ring[17:9]};
            8'h03:   reg_rdata = {7'd0, throttle_ring[26:18]};
            8'h04:   reg_rdata = {7'd0, throttle_ring[35:27]};
            8'h10:   reg_rdata = status_ring[15:0];
            8'h11:   reg_rdata = status_ring[31:16];
            8'h20:   reg_rdata = {7'd0, status_ring[40:32]};
            8'h21:   reg_rdata = {7'd0, status_ring[49:41]};
            8'h22:   reg_rdata = {7'd0, status_ring[58:50]};
            8'h23:   reg_rdata = {7'd0, status_ring[67:59]};
            default: reg_rdata = 16'h0000;
        endcase
    end

    // ---- Clock crossing ------------------------------------------------------

    bce_cfg_xfer #(
        .CFG_WIDTH    (39),
        .STATUS_WIDTH (68)
    ) u_xfer (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_reset_n),
        .cfg_ring    ({throttle_ring, prio_shift_ring}),
        .status_ring (status_ring),
        .clk         (clk),
        .rst_n       (core_reset_n),
        .cfg_core    (config_core),
        .cfg_valid   (config_valid),
        .status_core (status_core)
    );

    // The core copy is unknown at power-up, so the reset values stand in
    // until the first transfer after each core reset.
    assign prio_shift     = config_valid ? config_core[2:0] : 3'd3;
    assign throttle_limit = config_valid ? config_core[38:3] : 36'd0;

endmodule
