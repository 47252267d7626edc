# ---------------------------------------------------------------------------
# repair_age_order.sed
# Age order with the last allocation applied
# ---------------------------------------------------------------------------

# The repair of release 1.2's urgent fill grant, applied to release 1.1
s/assign older\[ENTRIES\*i + j\] = earlier;/assign older[ENTRIES*i + j] = allocated[j] || (!allocated[i] \&\& earlier);/
s/assign older\[ENTRIES\*j + i\] = !earlier;/assign older[ENTRIES*j + i] = !(allocated[j] || (!allocated[i] \&\& earlier));/
