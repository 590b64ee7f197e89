# registers of the change's reference netlist that the patch's flops stand for, by the patch's label
frame_set_reg  u_recon.frame_set$_SDFFE_PP0P_
flag0_reg      u_egress.set_clamped[0]$_DFF_P_
flag1_reg      u_egress.set_clamped[1]$_DFF_P_
