# a spare NAND of the change placed one site east of its place in the pool
$1 == "-" && $2 == "spare_c16_nand2_0" && $5 == "PLACED" { $7 += 54 }
{ print }
