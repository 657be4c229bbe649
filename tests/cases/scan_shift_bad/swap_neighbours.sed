# Swap the flops at orders 10 and 11 of chain 3 in a chain listing
/^[[:space:]]*3[[:space:]]+10[[:space:]]+/{
  s/^[[:space:]]*3[[:space:]]+10[[:space:]]+//
  h
  d
}
/^[[:space:]]*3[[:space:]]+11[[:space:]]+/{
  s/^[[:space:]]*3[[:space:]]+11[[:space:]]+/3 10 /
  p
  x
  s/^/3 11 /
}
