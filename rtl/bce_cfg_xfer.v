// ---------------------------------------------------------------------------
// bce_cfg_xfer.v
// Toggle handshake for configuration and status
// ---------------------------------------------------------------------------

module bce_cfg_xfer #(
    parameter CFG_WIDTH    = 16,
    parameter STATUS_WIDTH = 16
) (
    input  wire                    ring_clk,
    input  wire                    ring_rst_n,
    input  wire [CFG_WIDTH-1:0]    cfg_ring,
    output wire [STATUS_WIDTH-1:0] status_ring,

    input  wire                    clk,
    input  wire                    rst_n,
    output wire [CFG_WIDTH-1:0]    cfg_core,
    output wire                    cfg_valid,
    input  wire [STATUS_WIDTH-1:0] status_core
);

    reg                    request;
    reg                    started;
    reg [CFG_WIDTH-1:0]    cfg_held;
    reg [STATUS_WIDTH-1:0] status_copy;
    wire                   ack_ring;

    reg                    ack_reg;
    reg                    valid_reg;
    reg [CFG_WIDTH-1:0]    cfg_copy;
    reg [STATUS_WIDTH-1:0] status_held;
    wire                   req_core;

    // ---- Ring side -----------------------------------------------------------

    bce_sync2 u_ack_sync (
        .clk (ring_clk),
        .d   (ack_reg),
        .q   (ack_ring)
    );

    wire ring_done = (ack_ring == request);

    // The held word is left alone in reset, because a reset that clears
    // request can start a capture on the core side.
    always @(posedge ring_clk) begin
        if (ring_rst_n && ring_done) begin
            cfg_held <= cfg_ring;
        end
    end

    // The first round after a ring reset starts a transfer without ending
    // one, so it takes no status.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request     <= 1'b0;
            started     <= 1'b0;
            status_copy <= {STATUS_WIDTH{1'b0}};
        end else if (ring_done) begin
            request     <= !request;
            started     <= 1'b1;
            if (started) begin
                status_copy <= status_held;
            end
        end
    end

    assign status_ring = status_copy;

    // ---- Core side -----------------------------------------------------------

    bce_sync2 u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (req_core)
    );

    wire core_capture = (req_core != ack_reg);

    // The core copy keeps its value through a core reset until the next
    // transfer replaces it.
    always @(posedge clk) begin
        if (rst_n && core_capture) begin
            cfg_copy <= cfg_held;
        end
    end

    // The acknowledge and the held status word take no core reset, because
    // clearing either could change the word under a capture by the ring. The
    // handshake goes on through the reset, which clears the status counters,
    // so their reset values reach the ring in a transfer.
    always @(posedge clk) begin
        ack_reg     <= req_core;
        if (core_capture) begin
            status_held <= status_core;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
        end else if (core_capture) begin
            valid_reg <= 1'b1;
        end
    end

    assign cfg_core    = cfg_copy;
    assign cfg_valid   = valid_reg;

endmodule
