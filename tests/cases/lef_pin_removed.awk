$1 == "PIN" && $2 == "s_axis_tdata[5]" { dropping = 1 }
dropping {
  if ($1 == "END" && $2 == "s_axis_tdata[5]") dropping = 0
  next
}
{ print }
