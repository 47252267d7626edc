// ---------------------------------------------------------------------------
// bce_tracker_priority.v
// Two-level thread priority order and fetch throttle
// ---------------------------------------------------------------------------

module bce_tracker_priority (
    input  wire        clk,
    input  wire        reset_n,

    input  wire [31:0] icount,
    input  wire [35:0] lowconf_count,
    input  wire [2:0]  prio_shift,
    input  wire [35:0] throttle_limit,

    output reg  [7:0]  prio_order,
    output reg  [3:0]  throttle
);

    reg [31:0] icount_q;
    reg [1:0]  pointer;

    reg [67:0] key;
    reg [7:0]  rank;
    reg [7:0]  order_next;
    reg [3:0]  throttle_next;
    reg [7:0]  bucket;
    reg [1:0]  distance_t;
    reg [1:0]  distance_u;
    reg        beats;

    integer t;
    integer u;
    integer r;

    // ---- Counts and tie pointer ----------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            icount_q <= 32'd0;
            pointer  <= 2'd0;
        end else begin
            icount_q <= icount;
            pointer  <= pointer + 2'd1;
        end
    end

    // ---- Keys ----------------------------------------------------------------

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            bucket = icount_q[8*t +: 8] >> prio_shift;
            key[17*t +: 17] = {bucket, lowconf_count[9*t +: 9]};
        end
    end

    // ---- Rank by wins --------------------------------------------------------

    // Lower key first, and among equal keys the smaller (T - pointer) mod 4
    always @(*) begin
        rank = 8'd0;
        for (t = 1; t < 4; t = t + 1) begin
            for (u = 0; u < t; u = u + 1) begin
                distance_t = t[1:0] - pointer;
                distance_u = u[1:0] - pointer;
                beats = (key[17*u +: 17] < key[17*t +: 17]) || ((key[17*u +: 17] == key[17*t +: 17]) && (distance_u < distance_t));
                rank[2*t +: 2] = rank[2*t +: 2] + {1'b0, beats};
                rank[2*u +: 2] = rank[2*u +: 2] + {1'b0, !beats};
            end
        end

        order_next = 8'd0;
        for (r = 0; r < 4; r = r + 1) begin
            for (t = 0; t < 4; t = t + 1) begin
                if (rank[2*t +: 2] == r[1:0]) begin
                    order_next[2*r +: 2] = order_next[2*r +: 2] | t[1:0];
                end
            end
        end
    end

    // ---- Throttle ------------------------------------------------------------

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            throttle_next[t] = (throttle_limit[9*t +: 9] != 9'd0) && (lowconf_count[9*t +: 9] >= throttle_limit[9*t +: 9]);
        end
    end

    // ---- Output register -----------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            prio_order <= 8'hE4;
            throttle   <= 4'd0;
        end else begin
            prio_order <= order_next;
            throttle   <= throttle_next;
        end
    end

endmodule
