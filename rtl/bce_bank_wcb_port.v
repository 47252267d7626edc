// ---------------------------------------------------------------------------
// bce_bank_wcb_port.v
// Write buffer tag compare and counter read
// ---------------------------------------------------------------------------

module bce_bank_wcb_port #(
    parameter ENTRIES = 16
) (
    input  wire                  valid,
    input  wire [12:0]           index,

    input  wire [ENTRIES-1:0]    entry_free,
    input  wire [ENTRIES-1:0]    entry_filling,
    input  wire [9*ENTRIES-1:0]  entry_tag,
    input  wire [64*ENTRIES-1:0] entry_data,
    input  wire [16*ENTRIES-1:0] entry_flag,

    output wire [ENTRIES-1:0]    hit,
    output wire                  hit_any,
    output reg                   filling,
    output reg                   flag,
    output reg  [3:0]            value
);

    wire [3:0] counter = index[12:9];

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_compare
            assign hit[entry] = valid && !entry_free[entry] && (entry_tag[9*entry +: 9] == index[8:0]);
        end
    endgenerate

    assign hit_any = (hit != {ENTRIES{1'b0}});

    // ---- Counter read --------------------------------------------------------

    always @(*) begin : p_read
        integer e;
        integer c;
        c       = {28'd0, counter};
        filling = 1'b0;
        flag    = 1'b0;
        value   = 4'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            filling = filling | (hit[e] & entry_filling[e]);
            flag    = flag | (hit[e] & entry_flag[16*e + c]);
            value   = value | ({4{hit[e]}} & entry_data[64*e + 4*c +: 4]);
        end
    end

endmodule
