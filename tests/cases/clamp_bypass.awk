/^module .*rbn_iso_and.WIDTH=s32'0*1010100 / { stream = 1 }
/^endmodule/ { stream = 0 }
stream && /\.X\(x\[1\]\)/ {
  sub(/x\[1\]/, "")
  print
  getline
  print
  print "  assign x[1] = a[1];"
  next
}
{ print }
