# awk -f tests/cases/scan_macro_write.awk NETLIST.v NETLIST.v
# the first macro gate takes scan_en on its test pin in place of its tie, and its macro's ce_in and we_in are tied
# high, so that the macro is clocked and written at every shift edge
# the gate alone is not enough, because ce_in, like the gate's enable, is the access held low by scan_en
FNR == NR {
  if (gate == "" && match($0, /^ *ICGx1_ASAP7_75t_[A-Z]+ +\\[^ ]*u_macro_gate\.u_icg /)) {
    gate = $2
    macro = gate
    sub(/u_macro_gate\.u_icg$/, "u_ram", macro)
  }
  next
}
/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ {
  inside = ""
  if ($2 == gate) {
    inside = "gate"
  } else if ($2 == macro) {
    inside = "macro"
  }
}
inside == "gate" && sub(/\.SE\([^)]*\)/, ".SE(scan_en)") {
  test_pins++
}
inside == "macro" && sub(/\.ce_in\([^)]*\)/, ".ce_in(1'b1)") {
  enables++
}
inside == "macro" && sub(/\.we_in\([^)]*\)/, ".we_in(1'b1)") {
  writes++
}
{ print }
/\);$/ { inside = "" }
END {
  if (gate == "" || test_pins != 1 || enables != 1 || writes != 1) {
    print "scan_macro_write.awk: no macro gate with its macro's ce_in and we_in found" > "/dev/stderr"
    exit 1
  }
  print "scan_macro_write.awk: " gate " takes scan_en, " macro " ce_in and we_in tied high" > "/dev/stderr"
}
