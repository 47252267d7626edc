// ---------------------------------------------------------------------------
// bce_top_ring.v
// Top ring node with identity and scratch
// ---------------------------------------------------------------------------

module bce_top_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [15:0] ring_in,
    output wire [15:0] ring_out
);

    localparam [15:0] IDENT = 16'hBCE1;

    reg        local_reset_n;
    reg [15:0] scratch;
    reg [15:0] read_data;

    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;

    always @(posedge ring_clk) begin
        local_reset_n <= ring_rst_n;
    end

    // ---- Ring node -----------------------------------------------------------

    bce_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (local_reset_n),
        .node_id    (3'd0),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (read_data)
    );

    // ---- Registers -----------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!local_reset_n) begin
            scratch <= 16'h0000;
        end else if (reg_write && (reg_addr == 8'h01)) begin
            scratch <= reg_wdata;
        end
    end

    always @(*) begin
        case (reg_addr)
            8'h00:   read_data = IDENT;
            8'h01:   read_data = scratch;
            default: read_data = 16'h0000;
        endcase
    end

endmodule
