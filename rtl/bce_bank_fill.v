// ---------------------------------------------------------------------------
// bce_bank_fill.v
// Fill and writeback scheduling for the write buffer
// ---------------------------------------------------------------------------

module bce_bank_fill #(
    parameter ENTRIES = 16
) (
    input  wire                         clk,
    input  wire                         rst_n,

    input  wire [ENTRIES-1:0]           entry_free,
    input  wire [ENTRIES-1:0]           entry_filling,
    input  wire [ENTRIES-1:0]           entry_valid,
    input  wire [9*ENTRIES-1:0]         entry_tag,
    input  wire [ENTRIES-1:0]           entry_expired,
    input  wire [ENTRIES*ENTRIES-1:0]   entry_older,

    input  wire [3:0]                   read_fill,
    input  wire [15:0]                  read_port,
    input  wire [4*ENTRIES-1:0]         lookup_hit,
    input  wire [255:0]                 read_data,

    output wire [3:0]                   fill_request,
    output wire [3:0]                   fill_urgent,
    output wire [27:0]                  fill_row,
    output wire [ENTRIES-1:0]           fill_complete,
    output wire [ENTRIES-1:0]           fill_arriving,
    output reg  [255:0]                 fill_data,
    output wire [ENTRIES-1:0]           writeback_select,
    output reg  [4*ENTRIES-1:0]         array_source
);

    localparam [5:0] FREE_LOW = 6'd8;

    reg  [ENTRIES-1:0] issued;
    reg  [ENTRIES-1:0] arrived;
    reg  [3:0]         issued_array;
    reg  [2:0]         wait_count [0:3];
    reg                pressure;

    wire [ENTRIES*ENTRIES-1:0] older_same;
    wire [ENTRIES-1:0]         head;
    wire [4*ENTRIES-1:0]       issue_by_array;
    wire [ENTRIES-1:0]         issue;
    wire [3:0]                 issue_array;
    reg  [5:0]                 free_count;
    wire [3:0]                 waiting;
    wire [3:0]                 served;

    genvar i;
    genvar j;
    genvar array;

    // ---- Order within each array ---------------------------------------------

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_older_row
            for (j = 0; j < ENTRIES; j = j + 1) begin : g_older
                assign older_same[ENTRIES*i + j] = entry_older[ENTRIES*i + j] && (entry_tag[9*i +: 2] == entry_tag[9*j +: 2]);
            end
        end
    endgenerate

    // ---- Fill heads ----------------------------------------------------------

    // An entry whose read is in flight waits for its word and is not asked
    // for again
    wire [ENTRIES-1:0] candidate = entry_filling & ~issued & ~arrived;

    bce_bank_oldest #(
        .ENTRIES (ENTRIES)
    ) u_head (
        .eligible (candidate),
        .older    (older_same),
        .select   (head)
    );

    generate
        for (array = 0; array < 4; array = array + 1) begin : g_head
            reg [ENTRIES-1:0] in_array;
            reg [ENTRIES-1:0] head_entry;
            reg [6:0]         head_row;
            reg [ENTRIES-1:0] port_entry;

            always @(*) begin : p_head
                integer e;
                integer k;
                head_row = 7'd0;
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    in_array[e]   = (entry_tag[9*e +: 2] == array);
                    head_entry[e] = head[e] && in_array[e];
                    head_row      = head_row | ({7{head_entry[e]}} & entry_tag[9*e+2 +: 7]);
                end
                port_entry = {ENTRIES{1'b0}};
                for (k = 0; k < 4; k = k + 1) begin
                    port_entry = port_entry | ({ENTRIES{read_port[4*array + k]}} & lookup_hit[ENTRIES*k +: ENTRIES]);
                end
            end

            // The read of this array completes the head when the fill takes
            // the port, else whatever filling row the winning lookups name
            wire [ENTRIES-1:0] issue_entry = read_fill[array] ? head_entry : (port_entry & entry_filling);

            assign issue_by_array[ENTRIES*array +: ENTRIES] = issue_entry;
            assign fill_request[array]     = (head_entry != {ENTRIES{1'b0}});
            assign fill_row[7*array +: 7]  = head_row;
            assign fill_urgent[array]      = wait_count[array][2] && fill_request[array];
            assign issue_array[array]      = (issue_entry != {ENTRIES{1'b0}});
            assign waiting[array]          = ((candidate & in_array) != {ENTRIES{1'b0}});
            assign served[array]           = read_fill[array] || ((port_entry & entry_filling) != {ENTRIES{1'b0}});
        end
    endgenerate

    assign issue = issue_by_array[0 +: ENTRIES] | issue_by_array[ENTRIES +: ENTRIES] | issue_by_array[2*ENTRIES +: ENTRIES] | issue_by_array[3*ENTRIES +: ENTRIES];

    // ---- Fill waits ----------------------------------------------------------

    // Counts the cycles in which an array with fills to do read no filling
    // row. At 4 its head fill becomes urgent and takes the port.
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_wait
            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_count[array] <= 3'd0;
                end else if (!waiting[array] || served[array]) begin
                    wait_count[array] <= 3'd0;
                end else if (!wait_count[array][2]) begin
                    wait_count[array] <= wait_count[array] + 3'd1;
                end
            end
        end
    endgenerate

    // ---- Fill returns --------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            issued       <= {ENTRIES{1'b0}};
            arrived      <= {ENTRIES{1'b0}};
            issued_array <= 4'd0;
        end else begin
            issued       <= issue;
            arrived      <= issued;
            issued_array <= issue_array;
        end
    end

    // The arriving word is registered, and the fill completes one edge later
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_data
            always @(posedge clk) begin
                if (issued_array[array]) begin
                    fill_data[64*array +: 64] <= read_data[64*array +: 64];
                end
            end
        end
    endgenerate

    // A second read of a row that completed meanwhile finds it no longer
    // filling and is dropped here
    assign fill_complete = arrived & entry_filling;

    // Entries whose fill completes at the next edge
    assign fill_arriving = issued & entry_filling & ~fill_complete;

    // ---- Array side entry reads ----------------------------------------------

    // Each array reads one entry in the next cycle, the one it writes back or
    // the one whose fill word arrives. The choice is registered to keep the
    // fill completion short.
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_source
            reg [ENTRIES-1:0] source;

            always @(*) begin : p_source
                integer e;
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    source[e] = (writeback_select[e] || issued[e]) && (entry_tag[9*e +: 2] == array);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    array_source[ENTRIES*array +: ENTRIES] <= {ENTRIES{1'b0}};
                end else begin
                    array_source[ENTRIES*array +: ENTRIES] <= source;
                end
            end
        end
    endgenerate

    // ---- Writeback -----------------------------------------------------------

    always @(*) begin : p_free_count
        integer e;
        free_count = 6'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            free_count = free_count + {5'd0, entry_free[e]};
        end
    end

    // Pressure lags the free count by one cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            pressure <= 1'b0;
        end else begin
            pressure <= (free_count < FREE_LOW);
        end
    end

    // An array whose fill word arrives next cycle writes nothing back then,
    // because the completion uses the same entry read as the write
    reg [ENTRIES-1:0] array_arriving;

    always @(*) begin : p_arriving
        integer e;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            array_arriving[e] = issued_array[entry_tag[9*e +: 2]];
        end
    end

    wire [ENTRIES-1:0] writeback_eligible = entry_valid & ~array_arriving & (entry_expired | {ENTRIES{pressure}});

    bce_bank_oldest #(
        .ENTRIES (ENTRIES)
    ) u_writeback (
        .eligible (writeback_eligible),
        .older    (older_same),
        .select   (writeback_select)
    );

endmodule
