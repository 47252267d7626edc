# Every ring write to u_bank0 also written to WB_IDLE
s/^        \.write       (reg_write \&\& (reg_addr == ADDR_WB_IDLE)),$/        .write       (reg_write \&\& ((reg_addr == ADDR_WB_IDLE) || (node_id == 3'd1))),/
