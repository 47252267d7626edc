// ---------------------------------------------------------------------------
// bce_tracker_count.v
// Two-stage low-confidence branch count per thread
// ---------------------------------------------------------------------------

module bce_tracker_count (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [255:0] block_thread,
    input  wire [255:0] branch_counted,

    output reg  [35:0]  lowconf_count
);

    // Groups of 8 blocks, 16 branches each
    reg [319:0] group_count;
    reg [319:0] group_next;
    reg [35:0]  count_next;
    reg [15:0]  group_bits;
    reg [8:0]   total;

    integer t;
    integer g;
    integer n;
    integer x;

    function [4:0] count_ones;
        input [15:0] bits;
        reg   [15:0] pairs;
        reg   [11:0] quads;
        reg   [7:0]  halves;
        integer      m;
        begin
            for (m = 0; m < 8; m = m + 1) begin
                pairs[2*m +: 2] = {1'b0, bits[2*m]} + {1'b0, bits[2*m + 1]};
            end
            for (m = 0; m < 4; m = m + 1) begin
                quads[3*m +: 3] = {1'b0, pairs[4*m +: 2]} + {1'b0, pairs[4*m + 2 +: 2]};
            end
            for (m = 0; m < 2; m = m + 1) begin
                halves[4*m +: 4] = {1'b0, quads[6*m +: 3]} + {1'b0, quads[6*m + 3 +: 3]};
            end
            count_ones = {1'b0, halves[3:0]} + {1'b0, halves[7:4]};
        end
    endfunction

    // ---- Group counts --------------------------------------------------------

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            for (g = 0; g < 16; g = g + 1) begin
                for (n = 0; n < 16; n = n + 1) begin
                    x = 8 * g + n / 2;
                    group_bits[n] = branch_counted[16*g + n] && (block_thread[2*x +: 2] == t[1:0]);
                end
                group_next[5*(16*t + g) +: 5] = count_ones(group_bits);
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            group_count <= 320'd0;
        end else begin
            group_count <= group_next;
        end
    end

    // ---- Thread totals -------------------------------------------------------

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            total = 9'd0;
            for (g = 0; g < 16; g = g + 1) begin
                total = total + {4'd0, group_count[5*(16*t + g) +: 5]};
            end
            count_next[9*t +: 9] = total;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            lowconf_count <= 36'd0;
        end else begin
            lowconf_count <= count_next;
        end
    end

endmodule
