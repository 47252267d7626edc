# ---------------------------------------------------------------------------
# repair_squash_valid.sed
# Record meeting a slot 0 squash ends not valid
# ---------------------------------------------------------------------------

s/valid_next\[x\] = block_write\[x\] || /valid_next[x] = (block_write[x] \&\& !(flush_apply \&\& squash_named \&\& flush_select[x])) || /
