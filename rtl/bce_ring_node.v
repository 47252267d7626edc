// ---------------------------------------------------------------------------
// bce_ring_node.v
// One register stage of the configuration ring
// ---------------------------------------------------------------------------

module bce_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [2:0]  node_id,
    input  wire [15:0] ring_in,
    output wire [15:0] ring_out,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [15:0] reg_wdata,
    input  wire [15:0] reg_rdata
);

    reg [15:0] out_word;
    reg        data_next;
    reg        hit;
    reg        hit_write;
    reg [7:0]  address;

    // ---- Command decode ------------------------------------------------------

    wire is_command = !data_next && ring_in[15];
    wire addressed  = is_command && (ring_in[13:11] == node_id);
    wire hit_read   = data_next && hit && !hit_write;

    wire [15:0] forward_word = addressed ? (ring_in | 16'h0400) :
                               hit_read  ? reg_rdata :
                                           ring_in;

    // ---- Ring stage ----------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_word  <= 16'h0000;
            data_next <= 1'b0;
            hit       <= 1'b0;
            hit_write <= 1'b0;
            address   <= 8'h00;
        end else begin
            out_word  <= forward_word;
            data_next <= is_command;
            hit       <= addressed;
            if (addressed) begin
                hit_write <= ring_in[14];
                address   <= ring_in[7:0];
            end
        end
    end

    // ---- Register access -----------------------------------------------------

    // The data word of a write is taken straight from ring_in, and the owner
    // writes it at the edge that forwards it.
    assign reg_write = data_next && hit && hit_write;
    assign reg_addr  = address;
    assign reg_wdata = ring_in;
    assign ring_out  = out_word;

endmodule
