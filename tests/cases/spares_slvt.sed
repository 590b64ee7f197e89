# a spare NAND on the SLVT master of the same cell
s/^\( *- spare_c00_nand2_1 \)NAND2x1_ASAP7_75t_R /\1NAND2x1_ASAP7_75t_SL /
