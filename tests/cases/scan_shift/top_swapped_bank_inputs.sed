# ---------------------------------------------------------------------------
# top_swapped_bank_inputs.sed
# Top feeds bank chains 0 and 1 from each other's port
# ---------------------------------------------------------------------------

# Both chains have the same length and polarity, so they still shift, and
# only the trace against the stitching reports can find the swap
/^ bce_bank u_bank1 /,/;$/ {
    /\.scan_in({/ {
        N
        N
        N
        s/\(\n *\)\([^,\n]*\),\(\n *\)\([^,}\n]*\)})/\1\4,\3\2})/
    }
}
