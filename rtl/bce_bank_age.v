// ---------------------------------------------------------------------------
// bce_bank_age.v
// Allocation order of write buffer entries
// ---------------------------------------------------------------------------

module bce_bank_age #(
    parameter ENTRIES = 16
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire [ENTRIES-1:0]           allocate,
    output wire [ENTRIES*ENTRIES-1:0]   older
);

    reg [ENTRIES-1:0] allocated;

    // The pair bits follow allocation one cycle late, which keeps them off
    // the allocation path. Their output applies the registered allocation
    // ahead of them, so an entry allocated at the last edge already ranks
    // as the youngest.
    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= {ENTRIES{1'b0}};
        end else begin
            allocated <= allocate;
        end
    end

    genvar i;
    genvar j;

    // One bit per pair i < j, set while i was allocated before j. Entries
    // allocated in the same cycle count the lower index as older. Reset
    // gives a total order (higher index older), so that the oldest entry is
    // defined also in the cycle after an entry's first allocation.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_row
            assign older[ENTRIES*i + i] = 1'b0;

            for (j = i + 1; j < ENTRIES; j = j + 1) begin : g_pair
                reg earlier;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        earlier <= 1'b0;
                    end else if (allocated[j]) begin
                        earlier <= 1'b1;
                    end else if (allocated[i]) begin
                        earlier <= 1'b0;
                    end
                end

                wire current = allocated[j] || (!allocated[i] && earlier);

                assign older[ENTRIES*i + j] = current;
                assign older[ENTRIES*j + i] = !current;
            end
        end
    endgenerate

endmodule
