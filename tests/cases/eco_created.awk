# a buffer that the change added on one of its nets, which a metal-only change cannot have
$1 == "COMPONENTS" && $3 == ";" {
  print "COMPONENTS " $2 + 1 " ;"
  print "    - eco_clamp_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 193536 17820 ) N ;"
  next
}
{ print }
