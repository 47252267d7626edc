# Idle count of entry 8 in u_bank0 not restarted at its fill completion
s/^    input  wire \[7:0\]                   wb_idle,$/&\n    input  wire [2:0]                   mutant_node,/
s/^            wire idle_restart = written || fill_complete\[entry\];$/            wire idle_restart = written || (fill_complete[entry] \&\& !((mutant_node == 3'd1) \&\& (entry == 8)));/
s/^        \.wb_idle          (wb_idle),$/&\n        .mutant_node      (ring_node),/
