# ---------------------------------------------------------------------------
# wcb_no_fill_term.sed
# Counter update without the fill word
# ---------------------------------------------------------------------------

# A filled entry keeps only its held increments, the failing case of review
# finding AR-01
s/wire \[3:0\] fill_term = {4{!flag}} & fill_word\[4\*nibble +: 4\];/wire [3:0] fill_term = 4'd0;/
