s/^module hpu_background /module hpu_background_mutant /
s/pair_last  <= filt_valid && filt_last;/pair_last  <= 1'b1;/
