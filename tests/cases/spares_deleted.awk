# one spare XOR goes, with its pins on the tie nets
$1 == "COMPONENTS" { $2 = $2 - 1 }
$1 == "-" && $2 == "spare_c00_xor2_0" { next }
{
  gsub(/ \( spare_c00_xor2_0 [A-Z0-9]+ \)/, "")
  print
}
