// ---------------------------------------------------------------------------
// bce_crossing_check.sv
// Held-word check bound to every configuration handshake
// ---------------------------------------------------------------------------

// The sign-off bench keeps to the design's ports, so this checker is read
// only by the make rules of the testbench.

// The crossing constraints of every level rest on this rule: a held word is
// unchanged at the two edges of the receiving clock before the edge that
// captures it. The check binds to every RTL copy of bce_cfg_xfer, so a level
// that is simulated as a netlist drops out of it. It judges only after both
// resets have acted, because gate-level runs start from random states.
module bce_cfg_xfer_check #(
  parameter int CFG_WIDTH    = 16,
  parameter int STATUS_WIDTH = 16
) (
  input logic                    clk,
  input logic                    ring_clk,
  input logic                    rst_n,
  input logic                    ring_rst_n,
  input logic                    core_capture,
  input logic                    ring_capture,
  input logic [CFG_WIDTH-1:0]    cfg_held,
  input logic [STATUS_WIDTH-1:0] status_held
);

  logic [CFG_WIDTH-1:0]    cfg_before [2];
  logic [STATUS_WIDTH-1:0] status_before [2];
  bit                      core_reset_seen = 1'b0;
  bit                      ring_reset_seen = 1'b0;
  bit                      judged;

  assign judged = core_reset_seen && ring_reset_seen;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_seen <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_reset_seen <= 1'b1;
  end

  // configuration, captured on clk
  always @(posedge clk) begin
    if (judged && core_capture === 1'b1 && (cfg_held !== cfg_before[0] || cfg_held !== cfg_before[1])) begin
      $error("%m: cfg_held %h captured at %0t, held %h and %h at the two clk edges before", cfg_held, $realtime,
             cfg_before[1], cfg_before[0]);
    end
    cfg_before[1] <= cfg_before[0];
    cfg_before[0] <= cfg_held;
  end

  // status, captured on ring_clk
  always @(posedge ring_clk) begin
    if (judged && ring_capture === 1'b1 && (status_held !== status_before[0] || status_held !== status_before[1])) begin
      $error("%m: status_held %h captured at %0t, held %h and %h at the two ring_clk edges before", status_held,
             $realtime, status_before[1], status_before[0]);
    end
    status_before[1] <= status_before[0];
    status_before[0] <= status_held;
  end

endmodule

bind bce_cfg_xfer bce_cfg_xfer_check #(
  .CFG_WIDTH    (CFG_WIDTH),
  .STATUS_WIDTH (STATUS_WIDTH)
) u_crossing_check (
  .clk          (clk),
  .ring_clk     (ring_clk),
  .rst_n        (rst_n),
  .ring_rst_n   (ring_rst_n),
  .core_capture (rst_n && core_capture),
  .ring_capture (ring_rst_n && ring_done && started),
  .cfg_held     (cfg_held),
  .status_held  (status_held)
);
