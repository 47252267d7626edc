# A retirement dropped from the full retire queue leaves its block valid
s/^\(            retire_clear\[x\] = (read_active\[x\[0\]\] && (read_row\[6\*x\[0\] +: 6\] == x\[6:1\])\)) || (drop_active && (drop_block == x\[6:0\]));$/\1);/
