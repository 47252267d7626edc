# ---------------------------------------------------------------------------
# bank_swapped_inputs.sed
# Bank chains 0 and 1 trade one scan input
# ---------------------------------------------------------------------------

# Flop 100 of chain 0 takes the input of flop 600 of chain 1, and the
# other way round, so chain 0 grows to 1294 stages and chain 1 shrinks to 294
/\\u_wcb\.entry_data\[106\]\$_SDFF_PP0_ /,/;$/ s/\.SI(_02272_)/.SI(_02258_)/
/\\u_wcb\.u_age\.allocated\[8\]\$_SDFF_PP0_ /,/;$/ s/\.SI(_02258_)/.SI(_02272_)/
