# Entry 12 of the oldest-entry pick not blocked by entry 3 in u_bank2
s/^    input  wire \[ENTRIES\*ENTRIES-1:0\] older,$/&\n    input  wire                       mutate,/
s/^                assign blocking\[j\] = eligible\[j\] \&\& older\[ENTRIES\*j + i\];$/                assign blocking[j] = eligible[j] \&\& older[ENTRIES*j + i] \&\& !(mutate \&\& (i == 12) \&\& (j == 3));/
s/^    input  wire \[ENTRIES\*ENTRIES-1:0\]   entry_older,$/&\n    input  wire [2:0]                   mutant_node,/
s/^        \.older    (older_same),$/&\n        .mutate   (mutant_node == 3'd4),/
/u_fill (/,/);/ s/^        \.entry_older      (entry_older),$/&\n        .mutant_node      (ring_node),/
