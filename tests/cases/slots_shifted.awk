# every slot moved 5 um north of where slot placement put it
/^#/ {
  print
  next
}
{
  $6 = sprintf("%.3f", $6 + 5.0)
  print
}
