# draw 18 of the mutant check on mce_hist_bin: bit 0 of shifted stuck at 1 in the comparison shifted > 63 alone
s/if (shifted > 16'd63) begin/if ((shifted | 16'd1) > 16'd63) begin/
