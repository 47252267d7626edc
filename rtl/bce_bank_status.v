// ---------------------------------------------------------------------------
// bce_bank_status.v
// Lookup and update status counters
// ---------------------------------------------------------------------------

module bce_bank_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  lookup_lost,
    input  wire [3:0]  lookup_lost_to_fill,
    input  wire [3:0]  update_applied,
    input  wire [3:0]  update_dropped,
    output wire [63:0] status
);

    reg [15:0] event_bits;
    reg [63:0] count;

    // Events are registered first to keep the adders off the arbitration
    // and merge paths
    always @(posedge clk) begin
        if (!rst_n) begin
            event_bits <= 16'd0;
        end else begin
            event_bits <= {update_dropped, update_applied, lookup_lost_to_fill, lookup_lost};
        end
    end

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
            wire [3:0]  bits      = event_bits[4*counter +: 4];
            wire [2:0]  increment = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});

            always @(posedge clk) begin
                if (!rst_n) begin
                    count[16*counter +: 16] <= 16'd0;
                end else begin
                    count[16*counter +: 16] <= count[16*counter +: 16] + {13'd0, increment};
                end
            end
        end
    endgenerate

    assign status = count;

endmodule
