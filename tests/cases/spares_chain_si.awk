# awk -f tests/cases/spares_chain_si.awk CHAINS LAYOUT.def
# the SI of a spare flop leaves its tie net for the net on the QN of the first flop of chain 0
FNR == NR {
  if ($1 == "chain") {
    taking = $2 == 0
  } else if (taking && first == "") {
    first = $1
  }
  next
}
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets {
  spare = " ( spare_c00_sdfh_0 SI )"
  at = index($0, spare)
  if (at) {
    $0 = substr($0, 1, at - 1) substr($0, at + length(spare))
  }
  source = "( " first " QN )"
  at = index($0, source)
  if (at) {
    $0 = substr($0, 1, at + length(source) - 1) spare substr($0, at + length(source))
  }
}
{ print }
