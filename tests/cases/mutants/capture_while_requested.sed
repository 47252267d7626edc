# Core side of u_bank1's handshake captures in every cycle of a request
s/^    input  wire \[STATUS_WIDTH-1:0\] status_core$/&,\n    input  wire                    mutate/
s/^    wire core_capture = (req_core != ack_reg);$/    wire core_capture = (req_core != (mutate ? 1'b0 : ack_reg));/
/u_cfg_xfer (/,/);/ s/^        \.status_core (status_core)$/&,\n        .mutate      (ring_node == 3'd2)/
/u_xfer (/,/);/ s/^        \.status_core (status_core)$/&,\n        .mutate      (1'b0)/
