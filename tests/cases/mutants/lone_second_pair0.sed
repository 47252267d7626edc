# A lone new retirement on position 1 is served as if on position 0, so its
# updates take pair 0 in place of pair 1
s/^\(    wire \[8:0\]  first_arrival  = valid_q\[0\] ? {1'b0, 1'b1, block_q\[6:0\]} : {1'b\)1\(, 1'b1, block_q\[13:7\]};\)$/\10\2/
