// ---------------------------------------------------------------------------
// bce_bank_wcb.v
// Write-combining buffer entries and update merge
// ---------------------------------------------------------------------------

module bce_bank_wcb #(
    parameter ENTRIES = 16
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         test_enable,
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
    output wire [3:0]                   leader,
    output wire [4*ENTRIES-1:0]         leader_entry,

    output wire [ENTRIES-1:0]           entry_free,
    output wire [ENTRIES-1:0]           entry_filling,
    output wire [ENTRIES-1:0]           entry_valid,
    output reg  [9*ENTRIES-1:0]         entry_tag,
    output wire [ENTRIES-1:0]           entry_expired,
    output wire [ENTRIES*ENTRIES-1:0]   entry_older,

    input  wire [ENTRIES-1:0]           fill_complete,
    input  wire [255:0]                 read_data,
    input  wire [ENTRIES-1:0]           writeback_select,
    input  wire [3:0]                   writeback_array,

    output wire [3:0]                   writeback_enable,
    output wire [27:0]                  writeback_row,
    output wire [255:0]                 writeback_data
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] VALID   = 2'd2;

    reg  [2*ENTRIES-1:0]  entry_state;
    reg  [64*ENTRIES-1:0] entry_data_n;
    reg  [16*ENTRIES-1:0] entry_flag;
    reg  [8*ENTRIES-1:0]  entry_idle;

    wire [4*ENTRIES-1:0]  update_hit;
    wire [3:0]            update_hit_any;
    wire [4*ENTRIES-1:0]  update_target;
    wire [ENTRIES-1:0]    allocate;

    wire [3:0]            write;
    wire [4*ENTRIES-1:0]  write_entry;
    wire [51:0]           write_index;
    wire [3:0]            write_reset;
    wire [11:0]           write_increment;
    wire [63:0]           write_counter;
    wire [15:0]           read_value;
    wire [3:0]            read_flag;

    // The counter values are stored inverted, because the kit's scan
    // flip-flop has only an inverted output. Most readers then take the value
    // without an inverter, and the update's last gate takes up the complement.
    wire [64*ENTRIES-1:0] entry_data = ~entry_data_n;

    genvar entry;
    genvar port;
    genvar nibble;
    genvar array;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_state
            assign entry_free[entry]      = (entry_state[2*entry +: 2] == FREE);
            assign entry_filling[entry]   = (entry_state[2*entry +: 2] == FILLING);
            assign entry_valid[entry]     = (entry_state[2*entry +: 2] == VALID);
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

            // An update of the previous cycle is still on its way into the
            // entry, so its operation is applied here to what the entry holds
            reg [3:0] forward_hit;
            reg       forward_reset;
            reg [2:0] forward_increment;

            always @(*) begin : p_forward
                integer j;
                forward_reset     = 1'b0;
                forward_increment = 3'd0;
                for (j = 0; j < 4; j = j + 1) begin
                    forward_hit[j]    = write[j] && (write_index[13*j +: 13] == lookup_index[13*port +: 13]);
                    forward_reset     = forward_reset | (forward_hit[j] && write_reset[j]);
                    forward_increment = forward_increment | ({3{forward_hit[j]}} & write_increment[3*j +: 3]);
                end
            end

            wire [4:0] forward_sum       = {1'b0, read_value[4*port +: 4]} + {2'b00, forward_increment};
            wire [3:0] forward_saturated = forward_sum[4] ? 4'd15 : forward_sum[3:0];

            assign lookup_value[4*port +: 4] = forward_reset ? {1'b0, forward_increment} : forward_saturated;
            assign lookup_flag[port]         = read_flag[port] || forward_reset;
        end
    endgenerate

    // ---- Update ports --------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_update
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_compare
                assign update_hit[ENTRIES*port + entry] = update_valid[port] && !entry_free[entry] && (entry_tag[9*entry +: 9] == update_index[13*port +: 9]);
            end

            assign update_hit_any[port] = (update_hit[ENTRIES*port +: ENTRIES] != {ENTRIES{1'b0}});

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
        .leader         (leader),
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
        .update_target   (update_target),
        .write           (write),
        .write_entry     (write_entry),
        .write_index     (write_index),
        .write_reset     (write_reset),
        .write_increment (write_increment)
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
                assign writing[port] = write[port] && write_entry[ENTRIES*port + entry];
            end

            // An update at either stage keeps the entry in use, also in the
            // cycle of its writeback. A new entry is filling, so its own
            // allocation need not count here.
            wire written = (hit != 4'd0) || (writing != 4'd0);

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
                        default: begin
                            if (writeback_select[entry] && !written) begin
                                entry_state[2*entry +: 2] <= FREE;
                            end
                        end
                    endcase
                end
            end

            // ---- Tag ---------------------------------------------------------

            wire tag_clk;

            bce_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (allocate[entry]),
                .test_enable (test_enable),
                .gclk        (tag_clk)
            );

            always @(posedge tag_clk) begin
                entry_tag[9*entry +: 9] <= new_tag;
            end

            // ---- Idle time ---------------------------------------------------

            wire idle_restart = written || fill_complete[entry];
            wire idle_running = (entry_idle[8*entry +: 8] != 8'd0);
            wire idle_clk;

            bce_clock_gate u_idle_gate (
                .clk         (clk),
                .enable      (!rst_n || idle_restart || idle_running),
                .test_enable (test_enable),
                .gclk        (idle_clk)
            );

            always @(posedge idle_clk) begin
                if (!rst_n) begin
                    entry_idle[8*entry +: 8] <= 8'd0;
                end else if (idle_restart) begin
                    entry_idle[8*entry +: 8] <= wb_idle;
                end else begin
                    entry_idle[8*entry +: 8] <= entry_idle[8*entry +: 8] - 8'd1;
                end
            end

            // ---- Counters ----------------------------------------------------

            wire [1:0]  entry_array = entry_tag[9*entry +: 2];
            wire [3:0]  fill_array  = {4{fill_complete[entry]}} & (4'b0001 << entry_array);
            wire [63:0] fill_word   = ({64{fill_array[0]}} & read_data[0 +: 64])
                                    | ({64{fill_array[1]}} & read_data[64 +: 64])
                                    | ({64{fill_array[2]}} & read_data[128 +: 64])
                                    | ({64{fill_array[3]}} & read_data[192 +: 64]);

            // While filling, a counter holds the increments since its last
            // reset and the flag records that reset. When the word arrives a
            // counter without the flag adds the arriving value, together with
            // any update written at the same edge. A free entry holds zeros.
            for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_nibble
                wire [3:0] held = entry_data[64*entry + 4*nibble +: 4];
                wire       flag = entry_flag[16*entry + nibble];

                reg        write_resets;
                reg  [2:0] write_count;

                always @(*) begin : p_write
                    integer k;
                    write_resets = 1'b0;
                    write_count  = 3'd0;
                    for (k = 0; k < 4; k = k + 1) begin
                        if (writing[k] && write_counter[16*k + nibble]) begin
                            write_resets = write_resets | write_reset[k];
                            write_count  = write_count | write_increment[3*k +: 3];
                        end
                    end
                end

                wire [3:0] fill_term = {4{!flag}} & fill_word[4*nibble +: 4];
                wire [5:0] sum       = ({2'b00, held} + {2'b00, fill_term}) + {3'b000, write_count};
                wire [3:0] saturated = (sum > 6'd15) ? 4'd15 : sum[3:0];

                always @(posedge clk) begin
                    if (entry_free[entry]) begin
                        entry_data_n[64*entry + 4*nibble +: 4] <= 4'hF;
                        entry_flag[16*entry + nibble]          <= 1'b0;
                    end else begin
                        entry_data_n[64*entry + 4*nibble +: 4] <= ~(write_resets ? {1'b0, write_count} : saturated);
                        entry_flag[16*entry + nibble]          <= flag || write_resets;
                    end
                end
            end
        end
    endgenerate

    // ---- Writeback -----------------------------------------------------------

    // The word is written in the cycle its entry is selected, so WRITEBACK
    // is that cycle alone and needs no state of its own. Each array selects
    // at most one entry.
    generate
        for (array = 0; array < 4; array = array + 1) begin : g_writeback
            reg [ENTRIES-1:0] writing;
            reg [6:0]         row;
            reg [63:0]        data;

            always @(*) begin : p_source
                integer e;
                row  = 7'd0;
                data = 64'd0;
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    writing[e] = writeback_select[e] && (entry_tag[9*e +: 2] == array);
                    row        = row | ({7{writing[e]}} & entry_tag[9*e+2 +: 7]);
                    data       = data | ({64{writing[e]}} & entry_data[64*e +: 64]);
                end
            end

            assign writeback_enable[array]        = writeback_array[array];
            assign writeback_row[7*array +: 7]    = row;
            assign writeback_data[64*array +: 64] = data;
        end
    endgenerate

endmodule
