# the output of a spare inverter joins the first net of the logic
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !done && $1 == "-" && $2 ~ /^u_/ {
  sub(/^ *- [^ ]+/, "& ( spare_c00_inv_0 Y )")
  done = 1
}
{ print }
