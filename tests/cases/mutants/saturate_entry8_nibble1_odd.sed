# Bit 0 of the saturation mux of counter 1 in entry 8 stuck at 1 in u_bank0
s/^    input  wire \[7:0\]                   wb_idle,$/&\n    input  wire [2:0]                   mutant_node,/
s/^                wire \[3:0\] saturated = (sum > 6'd15) ? 4'd15 : sum\[3:0\];$/                wire [3:0] saturated = (sum > 6'd15) ? 4'd15 : {sum[3:1], ((mutant_node == 3'd1) \&\& (entry == 8) \&\& (nibble == 1)) ? 1'b1 : sum[0]};/
s/^        \.wb_idle          (wb_idle),$/&\n        .mutant_node      (ring_node),/
