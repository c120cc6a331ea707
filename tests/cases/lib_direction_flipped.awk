/pin\("ijtag_si"\)/ { flipping = 1 }
flipping && /direction : input;/ {
  sub(/input/, "output")
  flipping = 0
}
{ print }
