# the flow's settings with signals allowed up to M9, where the chip grid lands
source flow/settings.tcl
set signal_layers {M2 M9}
