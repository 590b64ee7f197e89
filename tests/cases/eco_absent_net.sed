# the frame set mux taps the reconstruct's frame set register, which synthesis removed, so the net is absent
/^cell frame_set_mux /s/ A1=[^ ]* / A1=u_recon.frame_set /
