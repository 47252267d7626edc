// ---------------------------------------------------------------------------
// bce_bank_vote.v
// Counter threshold and vote table per lookup
// ---------------------------------------------------------------------------

module bce_bank_vote (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   lookup_win,
    input  wire [7:0]   lookup_array,
    input  wire [15:0]  lookup_counter,
    input  wire [11:0]  lookup_tage,
    input  wire [31:0]  lookup_margin,

    input  wire [3:0]   entry_hit,
    input  wire [3:0]   entry_filling,
    input  wire [3:0]   entry_flag,
    input  wire [15:0]  entry_value,

    input  wire [7:0]   vote_table,
    input  wire [3:0]   ctr_threshold,
    input  wire [2:0]   tage_threshold,
    input  wire [7:0]   margin_threshold,

    input  wire [255:0] read_data,
    output reg  [3:0]   lk_high
);

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg        high_at_threshold;
            reg        high_below_threshold;
            reg [4:0]  threshold;
            reg [3:0]  array_select;
            reg [15:0] counter_select;
            reg [3:0]  nibble;

            // ---- Before the array read ---------------------------------------

            wire margin_ge = (lookup_margin[8*port +: 8] >= margin_threshold);
            wire tage_ge   = (lookup_tage[3*port +: 3] >= tage_threshold);

            wire [1:0] array   = lookup_array[2*port +: 2];
            wire [3:0] counter = lookup_counter[4*port +: 4];

            // A hit on a valid or written-back word, or on a filling counter
            // that saw a reset, gives the counter itself. A filling counter
            // without a reset adds its held increments to the arriving word,
            // which is folded into the threshold.
            wire       from_entry = entry_hit[port] && (!entry_filling[port] || entry_flag[port]);
            wire [3:0] value      = entry_value[4*port +: 4];
            wire [3:0] held       = (entry_hit[port] && !from_entry) ? value : 4'd0;
            wire [3:0] remaining  = ctr_threshold - held;

            wire [4:0] entry_threshold = (value >= ctr_threshold) ? 5'd0 : 5'd16;
            wire [4:0] array_threshold = (held >= ctr_threshold) ? 5'd0 : {1'b0, remaining};

            always @(posedge clk) begin
                if (!rst_n) begin
                    high_at_threshold    <= 1'b0;
                    high_below_threshold <= 1'b0;
                end else begin
                    high_at_threshold    <= lookup_win[port] && vote_table[{margin_ge, tage_ge, 1'b1}];
                    high_below_threshold <= lookup_win[port] && vote_table[{margin_ge, tage_ge, 1'b0}];
                end
            end

            always @(posedge clk) begin
                threshold      <= from_entry ? entry_threshold : array_threshold;
                array_select   <= 4'b0001 << array;
                counter_select <= 16'h0001 << counter;
            end

            // ---- After the array read ----------------------------------------

            always @(*) begin : p_nibble
                integer a;
                integer c;
                nibble = 4'd0;
                for (a = 0; a < 4; a = a + 1) begin
                    for (c = 0; c < 16; c = c + 1) begin
                        nibble = nibble | ({4{array_select[a] && counter_select[c]}} & read_data[64*a + 4*c +: 4]);
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    lk_high[port] <= 1'b0;
                end else begin
                    lk_high[port] <= ({1'b0, nibble} >= threshold) ? high_at_threshold : high_below_threshold;
                end
            end
        end
    endgenerate

endmodule
