# ---------------------------------------------------------------------------
# vote_table_default.sed
# Model with a wrong default vote table
# ---------------------------------------------------------------------------

# Vote value 0 turns high in the model alone
s/8'h20, 3'd4, 4'd8, 8'hE8}/8'h20, 3'd4, 4'd8, 8'hE9}/
