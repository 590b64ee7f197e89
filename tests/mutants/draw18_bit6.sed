# a damaged case for the unit proof: bit 6 of shifted stuck at 1 in the same comparison, so every bin reads 63
s/if (shifted > 16'd63) begin/if ((shifted | 16'd64) > 16'd63) begin/
