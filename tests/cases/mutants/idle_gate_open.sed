# Idle count clock gate of entry 1 in u_bank0 always enabled
s/^    input  wire \[7:0\]                   wb_idle,$/&\n    input  wire [2:0]                   mutant_node,/
s/^                \.enable      (!rst_n || idle_restart || idle_running),$/                .enable      (((mutant_node == 3'd1) \&\& (entry == 1)) || !rst_n || idle_restart || idle_running),/
s/^        \.wb_idle          (wb_idle),$/&\n        .mutant_node      (ring_node),/
