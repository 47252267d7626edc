# ---------------------------------------------------------------------------
# repair_entries.sed
# Write buffer of 20 entries
# ---------------------------------------------------------------------------

s/parameter WCB_ENTRIES = 16/parameter WCB_ENTRIES = 20/
