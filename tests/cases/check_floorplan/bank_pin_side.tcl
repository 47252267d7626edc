# ---------------------------------------------------------------------------
# bank_pin_side.tcl
# Bank settings with the lookup ports on the wrong edge
# ---------------------------------------------------------------------------

source flow/settings/bce_bank.tcl

set pin_groups [list \
    top    [list 2.0 $west_end]                       {ring_in* ring_node* ring_clk ring_rst_n rst_n scan_*} \
    bottom [list $west_end $east_end]                 {lk_* up_* ready} \
    top    [list $east_end [expr {$die_width - 2.0}]] {ring_out*} \
]
