// ---------------------------------------------------------------------------
// bce_bank_oldest.v
// Picks the oldest eligible entry of each array
// ---------------------------------------------------------------------------

module bce_bank_oldest #(
    parameter ENTRIES = 16
) (
    input  wire [ENTRIES-1:0]         eligible,
    input  wire [ENTRIES*ENTRIES-1:0] older,
    output wire [ENTRIES-1:0]         select
);

    genvar i;
    genvar j;

    // An entry is taken when no eligible entry is older than it. The order
    // given here covers only entries of one array, so one entry per array is
    // taken.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire [ENTRIES-1:0] blocking;

            for (j = 0; j < ENTRIES; j = j + 1) begin : g_other
                assign blocking[j] = eligible[j] && older[ENTRIES*j + i];
            end

            assign select[i] = eligible[i] && (blocking == {ENTRIES{1'b0}});
        end
    endgenerate

endmodule
