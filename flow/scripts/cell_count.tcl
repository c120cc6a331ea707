lassign $argv netlist top

set module ""
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set cells $module {}
    dict set children $module {}
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
    # Buffers are left out: the floorplan removes those of ABC.
    if {[string match sg13g2_buf_* $master]} {
      continue
    }
    if {[string match sg13g2_* $master]} {
      dict lappend cells $module $master
    } else {
      dict lappend children $module [list $instance $master]
    }
  }
}
close $handle

proc count {module} {
  global cells children
  if {![dict exists $cells $module]} {
    return 0
  }
  set total [llength [dict get $cells $module]]
  foreach child [dict get $children $module] {
    incr total [count [lindex $child 1]]
  }
  return $total
}

set total 0
puts [format "%-32s %-28s %8s" unit module cells]
foreach child [lsort -index 0 [dict get $children $top]] {
  lassign $child instance master
  set unit_cells [count $master]
  incr total $unit_cells
  foreach part [split [string trim $master] \\] {
    if {$part ne "" && ![string match {$*} $part]} {
      set module $part
      break
    }
  }
  puts [format "%-32s %-28s %8d" [string trimleft $instance \\] $module $unit_cells]
}
set own [llength [dict get $cells $top]]
incr total $own
puts [format "%-32s %-28s %8d" (top) $top $own]
puts [format "%-32s %-28s %8d" total "" $total]
