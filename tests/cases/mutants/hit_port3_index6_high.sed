# Bit 6 of the index stuck at 1 in the WCB hit compare of lookup port 3 in u_bank0
s/^    input  wire \[7:0\]                   wb_idle,$/&\n    input  wire [2:0]                   mutant_node,/
s/^    input  wire \[12:0\]           index,$/&\n    input  wire                  mutate,/
s/^            assign hit\[entry\] = valid \&\& !entry_free\[entry\] \&\& (entry_tag\[9\*entry +: 9\] == index\[8:0\]);$/            assign hit[entry] = valid \&\& !entry_free[entry] \&\& (entry_tag[9*entry +: 9] == (mutate ? (index[8:0] | 9'h040) : index[8:0]));/
s/^                \.index         (lookup_index\[13\*port +: 13\]),$/&\n                .mutate        ((mutant_node == 3'd1) \&\& (port == 3)),/
s/^        \.wb_idle          (wb_idle),$/&\n        .mutant_node      (ring_node),/
