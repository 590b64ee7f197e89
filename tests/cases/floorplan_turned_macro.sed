# L0 turned back to R0, so its pins face the west edge instead of the L0/L3 channel
/u_line0[^ ]* fakeram7_256x256 /s/ FN ;$/ N ;/
