# input A of a spare NAND in use goes back to its cluster's first tie net, off the net that the change gave it
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets {
  spare = " ( spare_c16_nand2_0 A )"
  at = index($0, spare)
  if (at) {
    $0 = substr($0, 1, at - 1) substr($0, at + length(spare))
  }
  tie = "( spare_c16_tielo_0 L )"
  at = index($0, tie)
  if (at) {
    $0 = substr($0, 1, at + length(tie) - 1) spare substr($0, at + length(tie))
  }
}
{ print }
