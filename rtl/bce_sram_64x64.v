// ---------------------------------------------------------------------------
// bce_sram_64x64.v
// 64x64 1R1W register file with gated clocks
// ---------------------------------------------------------------------------

module bce_sram_64x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        rd_en,
    input  wire [5:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data
);

    wire read_clk;
    wire write_clk;

    // ---- Clock gates ---------------------------------------------------------

    bce_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    bce_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    // ---- Array ---------------------------------------------------------------

    // Whole words are always written, so the bit mask is tied to all ones
    fakeregfile_64x64 u_array (
        .rclk      (read_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (write_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
