# one short that the detailed router left between a net of the change and a tie net of its cluster
{ print }
END {
  print "violation type: Short"
  print "\tsrcs: net:eco_clamp_clamp_push net:spare_c16_lo_0"
  print "\tbbox = ( 193.653, 17.676 ) - ( 193.725, 17.748 ) on Layer M2"
}
