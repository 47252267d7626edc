// ---------------------------------------------------------------------------
// bce_bank_arbiter.v
// Array read port arbitration between lookups and fills
// ---------------------------------------------------------------------------

module bce_bank_arbiter (
    input  wire [3:0]  lookup_valid,
    input  wire [35:0] lookup_word,

    input  wire [3:0]  fill_request,
    input  wire [3:0]  fill_urgent,
    input  wire [27:0] fill_row,
    input  wire [3:0]  new_request,
    input  wire [27:0] new_row,

    output wire [3:0]  lookup_win,
    output wire [3:0]  lookup_lost,
    output wire [3:0]  lookup_lost_to_fill,

    output wire [3:0]  read_enable,
    output wire [27:0] read_row,
    output wire [3:0]  read_fill,
    output wire [3:0]  read_new,
    output wire [15:0] read_port
);

    wire [1:0] lookup_array [0:3];
    wire [6:0] lookup_row   [0:3];
    wire [3:0] lookup_first;
    wire [3:0] lookup_urgent;
    reg  [3:0] same_array   [0:3];
    reg  [3:0] same_row     [0:3];

    genvar port;
    genvar array;

    // ---- Pairwise compares ---------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_field
            assign lookup_array[port] = lookup_word[9*port +: 2];
            assign lookup_row[port]   = lookup_word[9*port+2 +: 7];
        end
    endgenerate

    always @(*) begin : p_pairs
        integer j;
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                same_array[k][j] = lookup_valid[j] && (lookup_array[j] == lookup_array[k]);
                same_row[k][j]   = (lookup_row[j] == lookup_row[k]);
            end
        end
    end

    // ---- Winners -------------------------------------------------------------

    // The lowest lookup to an array names the row, and every lookup of that
    // row wins with it. An urgent fill names the row instead.
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_win
            wire [3:0] lower_mask = (4'b0001 << port) - 4'b0001;
            wire [3:0] lead_same  = lookup_first & same_array[port] & same_row[port];

            assign lookup_first[port]  = lookup_valid[port] && ((same_array[port] & lower_mask) == 4'd0);
            assign lookup_urgent[port] = fill_urgent[lookup_array[port]];

            wire fill_same = (lookup_row[port] == fill_row[7*lookup_array[port] +: 7]);
            wire win       = lookup_urgent[port] ? fill_same : (lead_same != 4'd0);

            assign lookup_win[port]          = lookup_valid[port] && win;
            assign lookup_lost[port]         = lookup_valid[port] && !win;
            assign lookup_lost_to_fill[port] = lookup_valid[port] && !win && lookup_urgent[port];
        end
    endgenerate

    // ---- Read ports ----------------------------------------------------------

    generate
        for (array = 0; array < 4; array = array + 1) begin : g_read
            reg [3:0] lead;
            reg [6:0] lead_row;

            always @(*) begin : p_lead
                integer k;
                lead     = 4'd0;
                lead_row = 7'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    lead[k]  = lookup_first[k] && (lookup_array[k] == array);
                    lead_row = lead_row | ({7{lead[k]}} & lookup_row[k]);
                end
            end

            wire used = (lead != 4'd0);

            // A row allocated in this cycle is read only when nothing else
            // wants the port
            assign read_fill[array]        = fill_urgent[array] || (fill_request[array] && !used);
            assign read_new[array]         = new_request[array] && !fill_request[array] && !used;
            assign read_enable[array]      = used || fill_request[array] || new_request[array];
            assign read_row[7*array +: 7]  = read_fill[array] ? fill_row[7*array +: 7] : (used ? lead_row : new_row[7*array +: 7]);
            assign read_port[4*array +: 4] = read_fill[array] ? 4'd0 : lead;
        end
    endgenerate

endmodule
