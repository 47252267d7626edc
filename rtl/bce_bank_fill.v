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

    input  wire [51:0]                  update_index,
    input  wire [3:0]                   leader,
    input  wire [4*ENTRIES-1:0]         leader_entry,

    input  wire [3:0]                   read_fill,
    input  wire [3:0]                   read_new,
    input  wire [15:0]                  read_port,
    input  wire [4*ENTRIES-1:0]         lookup_hit,

    output wire [3:0]                   fill_request,
    output wire [3:0]                   fill_urgent,
    output wire [27:0]                  fill_row,
    output wire [3:0]                   new_request,
    output wire [27:0]                  new_row,
    output wire [ENTRIES-1:0]           fill_complete,
    output wire [ENTRIES-1:0]           writeback_select,
    output wire [3:0]                   writeback_array
);

    // Forced writeback starts once more than 4 entries are in use, which keeps
    // the other entries free for bursts of new rows
    localparam [5:0] FREE_LOW = ENTRIES - 4;

    reg  [ENTRIES-1:0]         issued;
    reg  [3*ENTRIES-1:0]       wait_count;
    reg  [5:0]                 free_count;

    wire [ENTRIES*ENTRIES-1:0] older_same;
    wire [ENTRIES-1:0]         candidate;
    wire [ENTRIES-1:0]         waited;
    wire [ENTRIES-1:0]         head;
    wire [4*ENTRIES-1:0]       issue_by_array;
    wire [4*ENTRIES-1:0]       new_by_array;
    wire [ENTRIES-1:0]         issue_waiting;
    wire [ENTRIES-1:0]         issue;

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

    // An entry whose read was issued in the previous cycle completes at the
    // next edge, so it is not asked for again
    assign candidate = entry_filling & ~issued;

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

            // The read of this array serves the head when the fill takes the
            // port, else whatever filling row the winning lookups name. The
            // head is the oldest entry and has waited longest, so a waited
            // entry anywhere in the array means the head has waited too.
            assign issue_by_array[ENTRIES*array +: ENTRIES] = read_fill[array] ? head_entry : (port_entry & candidate);

            assign fill_request[array]    = (head_entry != {ENTRIES{1'b0}});
            assign fill_row[7*array +: 7] = head_row;
            assign fill_urgent[array]     = ((candidate & waited & in_array) != {ENTRIES{1'b0}});
        end
    endgenerate

    // ---- Reads of new entries ------------------------------------------------

    // The lowest port that allocates in an array offers its row for reading
    // in the same cycle, which the arbiter grants when the port is idle. The
    // offer does not wait for the free entry search, to keep that search off
    // the read address. A leader that gets no entry has no placed leader
    // after it in port order, so its read only goes unused.
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_new
            reg [3:0]         new_port;
            reg [6:0]         row;
            reg [ENTRIES-1:0] entry;

            always @(*) begin : p_new
                integer k;
                new_port = 4'd0;
                row      = 7'd0;
                entry    = {ENTRIES{1'b0}};
                for (k = 3; k >= 0; k = k - 1) begin
                    if (leader[k] && (update_index[13*k +: 2] == array)) begin
                        new_port = 4'b0001 << k;
                        row      = update_index[13*k+2 +: 7];
                    end
                end
                for (k = 0; k < 4; k = k + 1) begin
                    entry = entry | ({ENTRIES{new_port[k]}} & leader_entry[ENTRIES*k +: ENTRIES]);
                end
            end

            assign new_request[array]                     = (new_port != 4'd0);
            assign new_row[7*array +: 7]                  = row;
            assign new_by_array[ENTRIES*array +: ENTRIES] = {ENTRIES{read_new[array]}} & entry;
        end
    endgenerate

    assign issue_waiting = issue_by_array[0 +: ENTRIES] | issue_by_array[ENTRIES +: ENTRIES] | issue_by_array[2*ENTRIES +: ENTRIES] | issue_by_array[3*ENTRIES +: ENTRIES];

    assign issue = issue_waiting | new_by_array[0 +: ENTRIES] | new_by_array[ENTRIES +: ENTRIES] | new_by_array[2*ENTRIES +: ENTRIES] | new_by_array[3*ENTRIES +: ENTRIES];

    // ---- Fill waits ----------------------------------------------------------

    // Each filling entry counts the cycles in which its read was not issued,
    // up to 4. An entry read in its allocation cycle was free then, so the
    // count needs only the reads of waiting entries.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_wait
            wire [2:0] count = wait_count[3*i +: 3];

            assign waited[i] = count[2];

            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_count[3*i +: 3] <= 3'd0;
                end else if (!candidate[i] || issue_waiting[i]) begin
                    wait_count[3*i +: 3] <= 3'd0;
                end else if (!count[2]) begin
                    wait_count[3*i +: 3] <= count + 3'd1;
                end
            end
        end
    endgenerate

    // ---- Fill completion -----------------------------------------------------

    // The word arrives in the cycle after the read and completes the fill at
    // that edge. A second read of a row that completed meanwhile finds it no
    // longer filling and is ignored.
    always @(posedge clk) begin
        if (!rst_n) begin
            issued <= {ENTRIES{1'b0}};
        end else begin
            issued <= issue;
        end
    end

    assign fill_complete = issued & entry_filling;

    // ---- Writeback -----------------------------------------------------------

    always @(*) begin : p_free_count
        integer e;
        free_count = 6'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            free_count = free_count + {5'd0, entry_free[e]};
        end
    end

    wire pressure = (free_count < FREE_LOW);

    wire [ENTRIES-1:0] writeback_eligible = entry_valid & (entry_expired | {ENTRIES{pressure}});

    bce_bank_oldest #(
        .ENTRIES (ENTRIES)
    ) u_writeback (
        .eligible (writeback_eligible),
        .older    (older_same),
        .select   (writeback_select)
    );

    // The age bits always hold a total order, so an array with an eligible
    // entry selects exactly one. Its write enable is therefore taken from
    // the eligible entries, ahead of the selection, to suit the clock gate.
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_write
            reg [ENTRIES-1:0] in_array;

            always @(*) begin : p_in_array
                integer e;
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    in_array[e] = (entry_tag[9*e +: 2] == array);
                end
            end

            assign writeback_array[array] = ((writeback_eligible & in_array) != {ENTRIES{1'b0}});
        end
    endgenerate

endmodule
