# input B of a spare NAND leaves its tie net
/^NETS /,/^END NETS/s/ ( spare_c00_nand2_0 B )//
