# every lane column moved 5 um east of where slot placement put it, the channel slots as they were
$2 ~ /^lane/ {
  $4 = sprintf("%.3f", $4 + 5.0)
  $5 = sprintf("%.3f", $5 + 5.0)
}
{
  print
}
