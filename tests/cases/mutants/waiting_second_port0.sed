# The second of two waiting retirements served in one cycle takes update
# port pair 0 in the tracker's retire queue
s/^    wire port1 = head1\[7\] ? head1\[8\] : 1'b1;$/    wire port1 = head1[7] ? head1[8] : 1'b0;/
