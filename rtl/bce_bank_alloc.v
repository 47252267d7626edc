// ---------------------------------------------------------------------------
// bce_bank_alloc.v
// Write buffer entry allocation for update misses
// ---------------------------------------------------------------------------

module bce_bank_alloc #(
    parameter ENTRIES = 16
) (
    input  wire [3:0]           update_valid,
    input  wire [51:0]          update_index,
    input  wire [4*ENTRIES-1:0] update_hit,
    input  wire [3:0]           update_hit_any,
    input  wire [ENTRIES-1:0]   entry_free,

    output wire [4*ENTRIES-1:0] update_target,
    output wire [4*ENTRIES-1:0] leader_entry,
    output wire [ENTRIES-1:0]   allocate,
    output wire [3:0]           leader,
    output wire [3:0]           update_applied,
    output wire [3:0]           update_dropped
);

    reg  [3:0] same_word [0:3];

    genvar port;
    genvar other;
    genvar entry;

    // ---- Leaders -------------------------------------------------------------

    // The lowest missing port of each row allocates, and later ports of the
    // same row share its entry
    always @(*) begin : p_pairs
        integer j;
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                same_word[k][j] = update_valid[j] && (update_index[13*j +: 9] == update_index[13*k +: 9]);
            end
        end
    end

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_leader
            wire [3:0] lower_mask = (4'b0001 << port) - 4'b0001;

            assign leader[port] = update_valid[port] && !update_hit_any[port] && ((same_word[port] & lower_mask) == 4'd0);
        end
    endgenerate

    // ---- Free entries --------------------------------------------------------

    // The first four free entries are taken from both ends of the buffer, so
    // that each needs at most two searches in a row
    wire [ENTRIES-2:0] free_reversed;
    wire [ENTRIES-1:0] free_below;
    wire [ENTRIES-1:0] free_above_reversed;
    wire [ENTRIES-1:0] free_above;
    wire [ENTRIES-1:0] lowest;
    wire [ENTRIES-1:0] highest;
    wire [ENTRIES-1:0] rest_low;
    wire [ENTRIES-1:0] rest_high;
    wire [ENTRIES-1:0] rest_low_below;
    wire [ENTRIES-2:0] rest_high_reversed;
    wire [ENTRIES-1:0] rest_high_above_reversed;
    wire [ENTRIES-1:0] rest_high_above;
    wire [ENTRIES-1:0] second_lowest;
    wire [ENTRIES-1:0] second_highest;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_reverse
            assign free_above[entry]      = free_above_reversed[ENTRIES-1-entry];
            assign rest_high_above[entry] = rest_high_above_reversed[ENTRIES-1-entry];
        end

        for (entry = 0; entry < ENTRIES - 1; entry = entry + 1) begin : g_reverse_in
            assign free_reversed[entry]      = entry_free[ENTRIES-1-entry];
            assign rest_high_reversed[entry] = rest_high[ENTRIES-1-entry];
        end
    endgenerate

    bce_bank_prefix #(.WIDTH(ENTRIES)) u_below (.bits(entry_free[ENTRIES-2:0]), .below(free_below));
    bce_bank_prefix #(.WIDTH(ENTRIES)) u_above (.bits(free_reversed), .below(free_above_reversed));

    assign lowest    = entry_free & ~free_below;
    assign highest   = entry_free & ~free_above;
    assign rest_low  = entry_free & ~lowest;
    assign rest_high = entry_free & ~highest;

    bce_bank_prefix #(.WIDTH(ENTRIES)) u_below_second (.bits(rest_low[ENTRIES-2:0]), .below(rest_low_below));
    bce_bank_prefix #(.WIDTH(ENTRIES)) u_above_second (.bits(rest_high_reversed), .below(rest_high_above_reversed));

    assign second_lowest  = rest_low & ~rest_low_below;
    assign second_highest = rest_high & ~rest_high_above;

    wire [ENTRIES-1:0] slot [0:3];

    assign slot[0] = lowest;
    assign slot[1] = highest & ~lowest;
    assign slot[2] = second_lowest & ~highest;
    assign slot[3] = second_highest & ~second_lowest & ~lowest;

    // ---- Entry choice --------------------------------------------------------

    wire [3:0] slot_open;
    wire [3:0] leader_placed;

    assign slot_open[0] = (slot[0] != {ENTRIES{1'b0}});
    assign slot_open[1] = (slot[1] != {ENTRIES{1'b0}});
    assign slot_open[2] = (slot[2] != {ENTRIES{1'b0}});
    assign slot_open[3] = (slot[3] != {ENTRIES{1'b0}});

    // The n-th leader in port order takes slot n
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_choice
            wire [2:0] lower;

            for (other = 0; other < 3; other = other + 1) begin : g_lower
                assign lower[other] = (other < port) ? leader[other] : 1'b0;
            end

            wire [1:0] rank = ({1'b0, lower[0]} + {1'b0, lower[1]}) + {1'b0, lower[2]};

            assign leader_entry[ENTRIES*port +: ENTRIES] = {ENTRIES{leader[port]}} & slot[rank];
            assign leader_placed[port] = leader[port] && slot_open[rank];
        end
    endgenerate

    // ---- Targets -------------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_target
            reg [ENTRIES-1:0] shared;
            reg               placed;

            always @(*) begin : p_shared
                integer j;
                shared = {ENTRIES{1'b0}};
                placed = 1'b0;
                for (j = 0; j <= port; j = j + 1) begin
                    if (same_word[port][j]) begin
                        shared = shared | leader_entry[ENTRIES*j +: ENTRIES];
                        placed = placed | leader_placed[j];
                    end
                end
            end

            // Applied is worked out beside the target, from the open slots,
            // because the target itself arrives late
            wire applied = update_valid[port] && (update_hit_any[port] || placed);

            assign update_target[ENTRIES*port +: ENTRIES] = update_hit[ENTRIES*port +: ENTRIES] | shared;
            assign update_applied[port] = applied;
            assign update_dropped[port] = update_valid[port] && !applied;
        end
    endgenerate

    assign allocate = leader_entry[0 +: ENTRIES] | leader_entry[ENTRIES +: ENTRIES] | leader_entry[2*ENTRIES +: ENTRIES] | leader_entry[3*ENTRIES +: ENTRIES];

endmodule
