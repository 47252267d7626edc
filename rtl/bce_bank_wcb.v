// ---------------------------------------------------------------------------
// bce_bank_wcb.v
// Write-combining buffer entries and update merge
// ---------------------------------------------------------------------------

module bce_bank_wcb #(
    parameter ENTRIES = 16
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire [7:0]                   wb_idle,

    input  wire [3:0]                   lookup_valid,
    input  wire [51:0]                  lookup_index,
    output wire [4*ENTRIES-1:0]         lookup_hit,
    output wire [3:0]                   lookup_hit_any,
    output wire [3:0]                   lookup_filling,
    output wire [3:0]                   lookup_flag,
    output wire [15:0]                  lookup_value,

    input  wire [3:0]                   update_valid,
    input  wire [51:0]                  update_index,
    input  wire [3:0]                   update_reset,
    output wire [3:0]                   update_applied,
    output wire [3:0]                   update_dropped,

    output wire [ENTRIES-1:0]           entry_free,
    output wire [ENTRIES-1:0]           entry_filling,
    output wire [ENTRIES-1:0]           entry_valid,
    output reg  [9*ENTRIES-1:0]         entry_tag,
    output wire [ENTRIES-1:0]           entry_expired,
    output wire [ENTRIES*ENTRIES-1:0]   entry_older,

    input  wire [ENTRIES-1:0]           fill_complete,
    input  wire [ENTRIES-1:0]           fill_arriving,
    input  wire [255:0]                 fill_data,
    input  wire [255:0]                 read_data,
    input  wire [ENTRIES-1:0]           writeback_select,
    input  wire [4*ENTRIES-1:0]         array_source,

    output wire [3:0]                   writeback_enable,
    output wire [27:0]                  writeback_row,
    output wire [255:0]                 writeback_data
);

    localparam [1:0] FREE      = 2'd0;
    localparam [1:0] FILLING   = 2'd1;
    localparam [1:0] VALID     = 2'd2;
    localparam [1:0] WRITEBACK = 2'd3;

    reg  [2*ENTRIES-1:0]  entry_state;
    reg  [64*ENTRIES-1:0] entry_data;
    reg  [16*ENTRIES-1:0] entry_flag;
    reg  [8*ENTRIES-1:0]  entry_idle;

    wire [ENTRIES-1:0]    entry_writeback;

    wire [4*ENTRIES-1:0]  update_hit;
    wire [3:0]            update_hit_any;
    wire [3:0]            update_flag;
    wire [15:0]           update_value;
    wire [4*ENTRIES-1:0]  update_target;
    wire [4*ENTRIES-1:0]  leader_entry;
    wire [ENTRIES-1:0]    allocate;
    wire [3:0]            update_complete;
    wire [3:0]            update_arriving;

    wire [3:0]            write;
    wire [4*ENTRIES-1:0]  write_entry;
    wire [51:0]           write_index;
    wire [3:0]            write_reset;
    wire [15:0]           write_value;
    wire [15:0]           write_held;
    wire [3:0]            write_flag;
    wire [63:0]           write_counter;
    wire [15:0]           read_value;
    wire [3:0]            read_flag;
    wire [255:0]          array_completed;

    genvar entry;
    genvar port;
    genvar nibble;
    genvar array;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_state
            assign entry_free[entry]      = (entry_state[2*entry +: 2] == FREE);
            assign entry_filling[entry]   = (entry_state[2*entry +: 2] == FILLING);
            assign entry_valid[entry]     = (entry_state[2*entry +: 2] == VALID);
            assign entry_writeback[entry] = (entry_state[2*entry +: 2] == WRITEBACK);
            assign entry_expired[entry]   = (entry_idle[8*entry +: 8] == 8'd0) && (wb_idle != 8'd0);
        end
    endgenerate

    // ---- Lookup ports --------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_lookup
            bce_bank_wcb_port #(
                .ENTRIES (ENTRIES)
            ) u_port (
                .valid         (lookup_valid[port]),
                .index         (lookup_index[13*port +: 13]),
                .entry_free    (entry_free),
                .entry_filling (entry_filling),
                .entry_tag     (entry_tag),
                .entry_data    (entry_data),
                .entry_flag    (entry_flag),
                .hit           (lookup_hit[ENTRIES*port +: ENTRIES]),
                .hit_any       (lookup_hit_any[port]),
                .filling       (lookup_filling[port]),
                .flag          (read_flag[port]),
                .value         (read_value[4*port +: 4])
            );

            // A counter that the write stage changes at the next edge is
            // taken from there, as the merge has already happened
            reg [3:0] forward_hit;
            reg [3:0] forward_value;
            reg       forward_flag;

            always @(*) begin : p_forward
                integer j;
                forward_value = 4'd0;
                forward_flag  = 1'b0;
                for (j = 0; j < 4; j = j + 1) begin
                    forward_hit[j] = write[j] && (write_index[13*j +: 13] == lookup_index[13*port +: 13]);
                    forward_value  = forward_value | ({4{forward_hit[j]}} & write_held[4*j +: 4]);
                    forward_flag   = forward_flag | (forward_hit[j] && write_flag[j]);
                end
            end

            wire forwarded = (forward_hit != 4'd0);

            assign lookup_value[4*port +: 4] = forwarded ? forward_value : read_value[4*port +: 4];
            assign lookup_flag[port]         = forwarded ? forward_flag : read_flag[port];
        end
    endgenerate

    // ---- Update ports --------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_update
            wire filling_unused;

            bce_bank_wcb_port #(
                .ENTRIES (ENTRIES)
            ) u_port (
                .valid         (update_valid[port]),
                .index         (update_index[13*port +: 13]),
                .entry_free    (entry_free),
                .entry_filling (entry_filling),
                .entry_tag     (entry_tag),
                .entry_data    (entry_data),
                .entry_flag    (entry_flag),
                .hit           (update_hit[ENTRIES*port +: ENTRIES]),
                .hit_any       (update_hit_any[port]),
                .filling       (filling_unused),
                .flag          (update_flag[port]),
                .value         (update_value[4*port +: 4])
            );

            assign update_complete[port] = ((update_hit[ENTRIES*port +: ENTRIES] & fill_complete) != {ENTRIES{1'b0}});
            assign update_arriving[port] = ((update_hit[ENTRIES*port +: ENTRIES] & fill_arriving) != {ENTRIES{1'b0}});

            for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_counter
                assign write_counter[16*port + nibble] = write[port] && (write_index[13*port+9 +: 4] == nibble);
            end
        end
    endgenerate

    bce_bank_alloc #(
        .ENTRIES (ENTRIES)
    ) u_alloc (
        .update_valid   (update_valid),
        .update_index   (update_index),
        .update_hit     (update_hit),
        .update_hit_any (update_hit_any),
        .entry_free     (entry_free),
        .update_target  (update_target),
        .leader_entry   (leader_entry),
        .allocate       (allocate),
        .update_applied (update_applied),
        .update_dropped (update_dropped)
    );

    bce_bank_merge #(
        .ENTRIES (ENTRIES)
    ) u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .update_valid    (update_valid),
        .update_applied  (update_applied),
        .update_index    (update_index),
        .update_reset    (update_reset),
        .update_new      (~update_hit_any),
        .update_target   (update_target),
        .update_complete (update_complete),
        .update_arriving (update_arriving),
        .update_flag     (update_flag),
        .update_value    (update_value),
        .fill_data       (fill_data),
        .read_data       (read_data),
        .write           (write),
        .write_entry     (write_entry),
        .write_index     (write_index),
        .write_reset     (write_reset),
        .write_value     (write_value),
        .write_held      (write_held),
        .write_flag      (write_flag)
    );

    bce_bank_age #(
        .ENTRIES (ENTRIES)
    ) u_age (
        .clk      (clk),
        .rst_n    (rst_n),
        .allocate (allocate),
        .older    (entry_older)
    );

    // ---- Entries -------------------------------------------------------------

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire [3:0]  hit;
            wire [3:0]  writing;
            reg  [8:0]  new_tag;

            for (port = 0; port < 4; port = port + 1) begin : g_hit
                assign hit[port]     = update_hit[ENTRIES*port + entry];
                assign writing[port] = write_entry[ENTRIES*port + entry];
            end

            // Updates in either merge stage keep the entry in use. A new entry
            // is filling, so its own allocation need not count here.
            wire written = (hit != 4'd0) || ((writing & write) != 4'd0);

            always @(*) begin : p_new_tag
                integer k;
                new_tag = 9'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    new_tag = new_tag | ({9{leader_entry[ENTRIES*k + entry]}} & update_index[13*k +: 9]);
                end
            end

            // ---- State -------------------------------------------------------

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_state[2*entry +: 2] <= FREE;
                end else begin
                    case (entry_state[2*entry +: 2])
                        FREE: begin
                            if (allocate[entry]) begin
                                entry_state[2*entry +: 2] <= FILLING;
                            end
                        end
                        FILLING: begin
                            if (fill_complete[entry]) begin
                                entry_state[2*entry +: 2] <= VALID;
                            end
                        end
                        VALID: begin
                            if (writeback_select[entry]) begin
                                entry_state[2*entry +: 2] <= WRITEBACK;
                            end
                        end
                        default: begin
                            entry_state[2*entry +: 2] <= written ? VALID : FREE;
                        end
                    endcase
                end
            end

            always @(posedge clk) begin
                if (allocate[entry]) begin
                    entry_tag[9*entry +: 9] <= new_tag;
                end
            end

            // ---- Idle time ---------------------------------------------------

            always @(posedge clk) begin
                if (written || fill_complete[entry]) begin
                    entry_idle[8*entry +: 8] <= wb_idle;
                end else if (entry_idle[8*entry +: 8] != 8'd0) begin
                    entry_idle[8*entry +: 8] <= entry_idle[8*entry +: 8] - 8'd1;
                end
            end

            // ---- Counters ----------------------------------------------------

            wire [1:0]  entry_array = entry_tag[9*entry +: 2];
            wire [63:0] completed   = array_completed[64*entry_array +: 64];

            for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_nibble
                wire [3:0] held      = entry_data[64*entry + 4*nibble +: 4];
                wire       flag      = entry_flag[16*entry + nibble];

                // A free entry holds zeros, so that an allocated entry starts
                // with no held increments and no flags
                wire [3:0] base      = entry_free[entry] ? 4'd0 : (fill_complete[entry] ? completed[4*nibble +: 4] : held);
                wire       base_flag = !entry_free[entry] && flag;

                reg        written_here;
                reg        write_resets;
                reg  [3:0] write_word;

                always @(*) begin : p_write
                    integer k;
                    written_here = 1'b0;
                    write_resets = 1'b0;
                    write_word   = 4'd0;
                    for (k = 0; k < 4; k = k + 1) begin
                        if (writing[k] && write_counter[16*k + nibble]) begin
                            written_here = 1'b1;
                            write_resets = write_resets | write_reset[k];
                            write_word   = write_word | write_value[4*k +: 4];
                        end
                    end
                end

                always @(posedge clk) begin
                    entry_data[64*entry + 4*nibble +: 4] <= written_here ? write_word : base;
                    entry_flag[16*entry + nibble]        <= base_flag || (written_here && write_resets);
                end
            end
        end
    endgenerate

    // ---- Writeback and fill completion ---------------------------------------

    // Each array reads the entry that it writes back or the entry whose fill
    // word has arrived, never both in one cycle
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_array_side
            wire [ENTRIES-1:0] source = array_source[ENTRIES*array +: ENTRIES];
            reg  [ENTRIES-1:0] writing;
            reg  [6:0]         row;
            reg  [63:0]        data;
            reg  [15:0]        flags;

            always @(*) begin : p_source
                integer e;
                row   = 7'd0;
                data  = 64'd0;
                flags = 16'd0;
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    writing[e] = entry_writeback[e] && (entry_tag[9*e +: 2] == array);
                    row        = row | ({7{writing[e]}} & entry_tag[9*e+2 +: 7]);
                    data       = data | ({64{source[e]}} & entry_data[64*e +: 64]);
                    flags      = flags | ({16{source[e]}} & entry_flag[16*e +: 16]);
                end
            end

            assign writeback_enable[array]        = (writing != {ENTRIES{1'b0}});
            assign writeback_row[7*array +: 7]    = row;
            assign writeback_data[64*array +: 64] = data;

            // While filling, a counter holds the increments since its last
            // reset and the flag records that reset. When the word arrives a
            // counter without the flag adds the arriving value.
            for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_complete
                wire [3:0] held  = data[4*nibble +: 4];
                wire [4:0] sum   = {1'b0, held} + {1'b0, fill_data[64*array + 4*nibble +: 4]};
                wire [3:0] added = sum[4] ? 4'd15 : sum[3:0];

                assign array_completed[64*array + 4*nibble +: 4] = flags[nibble] ? held : added;
            end
        end
    endgenerate

endmodule
