# ---------------------------------------------------------------------------
# bank_swapped_inputs.sed
# Bank chains 0 and 1 trade one scan input
# ---------------------------------------------------------------------------

# Flop 100 of chain 0 takes the input of flop 600 of chain 1, and the
# other way round, so chain 0 grows to 1294 stages and chain 1 shrinks to 294
/\\u_cfg_xfer\.status_held\[15\]\$_DFFE_PP_ /,/;$/ s/\.SI(_00125_)/.SI(net30331)/
/\\u_wcb\.entry_data_n\[648\]\$_SDFF_PP1_ /,/;$/ s/\.SI(net30331)/.SI(_00125_)/
