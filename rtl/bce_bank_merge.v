// ---------------------------------------------------------------------------
// bce_bank_merge.v
// Update combining per counter before the entry write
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
    input  wire [4*ENTRIES-1:0] update_target,

    output reg  [3:0]           write,
    output reg  [4*ENTRIES-1:0] write_entry,
    output reg  [51:0]          write_index,
    output reg  [3:0]           write_reset,
    output reg  [11:0]          write_increment
);

    reg [3:0] same_counter [0:3];

    genvar port;

    // ---- Ports of one counter ------------------------------------------------

    always @(*) begin : p_pairs
        integer j;
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                same_counter[k][j] = update_valid[j] && (update_index[13*j +: 13] == update_index[13*k +: 13]);
            end
        end
    end

    // ---- Combined operation --------------------------------------------------

    // The highest port of a counter carries the operation of every port of
    // that counter up to its own, in port order: whether a reset was seen and
    // the increments after the last reset. The entry applies it to the value
    // it holds at the write, so no counter is read here.
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [3:0] higher_mask = ~((4'b0010 << port) - 4'b0001);

            reg       reset_seen;
            reg [2:0] increments;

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

            wire last = update_valid[port] && ((same_counter[port] & higher_mask) == 4'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    write[port] <= 1'b0;
                end else begin
                    write[port] <= last && update_applied[port];
                end
            end

            always @(posedge clk) begin
                write_entry[ENTRIES*port +: ENTRIES] <= update_target[ENTRIES*port +: ENTRIES];
                write_index[13*port +: 13]           <= update_index[13*port +: 13];
                write_reset[port]                    <= reset_seen;
                write_increment[3*port +: 3]         <= increments;
            end
        end
    endgenerate

endmodule
