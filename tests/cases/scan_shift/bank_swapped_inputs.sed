# ---------------------------------------------------------------------------
# bank_swapped_inputs.sed
# Bank chains 0 and 1 trade one scan input
# ---------------------------------------------------------------------------

# Two flops of different chains take each other's scan input, so both chains
# shift the wrong bits. The net names are those of the routed bank netlist.
/\\u_cfg_xfer\.status_held\[15\]\$_DFFE_PP_ /,/;$/ s/\.SI(_00175_)/.SI(_00903_)/
/\\u_wcb\.entry_data_n\[648\]\$_SDFF_PP1_ /,/;$/ s/\.SI(_00903_)/.SI(_00175_)/
