# The input stream enters on the north edge and the output stream leaves on
# the south edge of the strip. Every other pin of the strip, and every pin of
# the partition, which meets the shell only along its west edge, is on the
# west edge.
proc pin_edge {level name} {
  if {$level eq "triglav_rbn" && [string match s_axis_* $name]} {
    return north
  }
  if {$level eq "triglav_rbn" && [string match m_axis_* $name]} {
    return south
  }
  return west
}
