// ---------------------------------------------------------------------------
// bce_bank_merge.v
// Update merge into write buffer counters
// ---------------------------------------------------------------------------

module bce_bank_merge #(
    parameter ENTRIES = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [3:0]           update_valid,
    input  wire [3:0]           update_applied,
    input  wire [51:0]          update_index,
    input  wire [3:0]           update_reset,
    input  wire [3:0]           update_new,
    input  wire [4*ENTRIES-1:0] update_target,
    input  wire [3:0]           update_complete,
    input  wire [3:0]           update_arriving,
    input  wire [3:0]           update_flag,
    input  wire [15:0]          update_value,

    input  wire [255:0]         fill_data,
    input  wire [255:0]         read_data,

    output reg  [3:0]           write,
    output reg  [4*ENTRIES-1:0] write_entry,
    output reg  [51:0]          write_index,
    output reg  [3:0]           write_reset,
    output wire [15:0]          write_value,
    output reg  [15:0]          write_held,
    output reg  [3:0]           write_flag
);

    reg  [3:0] same_counter [0:3];

    reg  [15:0] write_fill;
    reg  [3:0]  write_completing;

    genvar port;

    // ---- Capture stage -------------------------------------------------------

    always @(*) begin : p_pairs
        integer j;
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                same_counter[k][j] = update_valid[j] && (update_index[13*j +: 13] == update_index[13*k +: 13]);
            end
        end
    end

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_capture
            wire [3:0] higher_mask = ~((4'b0010 << port) - 4'b0001);

            reg       reset_seen;
            reg [2:0] increments;
            reg [3:0] forward_hit;
            reg [3:0] forward_value;
            reg       forward_flag;

            // The highest port of a counter writes the result of every port
            // of that counter up to its own, in port order
            always @(*) begin : p_order
                integer j;
                reset_seen = 1'b0;
                increments = 3'd0;
                for (j = 0; j <= port; j = j + 1) begin
                    if (same_counter[port][j]) begin
                        if (update_reset[j]) begin
                            reset_seen = 1'b1;
                            increments = 3'd0;
                        end else begin
                            increments = increments + 3'd1;
                        end
                    end
                end
            end

            // The counter may be written by the write stage at this edge, so
            // its value is taken from there
            always @(*) begin : p_forward
                integer j;
                forward_value = 4'd0;
                forward_flag  = 1'b0;
                for (j = 0; j < 4; j = j + 1) begin
                    forward_hit[j] = write[j] && (write_index[13*j +: 13] == update_index[13*port +: 13]);
                    forward_value  = forward_value | ({4{forward_hit[j]}} & write_value[4*j +: 4]);
                    forward_flag   = forward_flag | (forward_hit[j] && write_flag[j]);
                end
            end

            // A counter of an entry whose fill completes at this edge starts
            // from the arriving word, unless a reset is held for it. The
            // forwarded value already has that word added.
            wire [1:0] array     = update_index[13*port +: 2];
            wire [3:0] counter   = update_index[13*port+9 +: 4];
            wire       forwarded = (forward_hit != 4'd0);
            wire       new_entry = update_new[port];
            wire       from_fill = update_complete[port] && !update_flag[port] && !forwarded;

            wire [3:0] fill_nibble = from_fill ? fill_data[64*array + 4*counter +: 4] : 4'd0;
            wire [3:0] base        = new_entry ? 4'd0 : (forwarded ? forward_value : update_value[4*port +: 4]);
            wire       base_flag   = !new_entry && (forwarded ? forward_flag : update_flag[port]);
            wire [4:0] increment   = {1'b0, fill_nibble} + {2'b00, increments};
            wire [5:0] sum         = {2'b00, base} + {1'b0, increment};
            wire [3:0] held        = reset_seen ? {1'b0, increments} : ((sum > 6'd15) ? 4'd15 : sum[3:0]);

            wire last = update_valid[port] && ((same_counter[port] & higher_mask) == 4'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    write[port] <= 1'b0;
                end else begin
                    write[port] <= last && update_applied[port];
                end
            end

            // The array word read in this cycle is kept in case the fill of
            // the entry completes at the write
            always @(posedge clk) begin
                write_entry[ENTRIES*port +: ENTRIES] <= update_target[ENTRIES*port +: ENTRIES];
                write_index[13*port +: 13]           <= update_index[13*port +: 13];
                write_reset[port]                    <= reset_seen;
                write_held[4*port +: 4]              <= held;
                write_flag[port]                     <= base_flag || reset_seen;
                write_fill[4*port +: 4]              <= read_data[64*array + 4*counter +: 4];
                write_completing[port]               <= update_arriving[port];
            end
        end
    endgenerate

    // ---- Write stage ---------------------------------------------------------

    // A write into an entry whose fill completes at the same edge adds the
    // arriving counter, unless a reset is held for it
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_write
            wire [3:0] held       = write_held[4*port +: 4];
            wire [4:0] sum        = {1'b0, held} + {1'b0, write_fill[4*port +: 4]};
            wire       from_fill  = write_completing[port] && !write_flag[port];

            assign write_value[4*port +: 4] = from_fill ? (sum[4] ? 4'd15 : sum[3:0]) : held;
        end
    endgenerate

endmodule
