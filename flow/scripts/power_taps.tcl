# {net {{layer x y} ...}} from a power_sources.toml
proc read_power_taps {path} {
  set taps {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net points]} {
      foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
        dict lappend taps $net [list $layer $x $y]
      }
    }
  }
  close $channel
  if {![dict size $taps]} {
    error "no supply taps in $path"
  }
  return $taps
}
