# Test pin of the idle count clock gate of entry 13 in u_bank3 inverted
s/^    input  wire \[7:0\]                   wb_idle,$/&\n    input  wire [2:0]                   mutant_node,/
/u_idle_gate (/,/);/ s/^                \.test_enable (test_enable),$/                .test_enable (((mutant_node == 3'd5) \&\& (entry == 13)) ? !test_enable : test_enable),/
s/^        \.wb_idle          (wb_idle),$/&\n        .mutant_node      (ring_node),/
