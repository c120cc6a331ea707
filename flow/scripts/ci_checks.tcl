source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# The committed constraints are read as written, so a name that matches
# nothing shows as a warning of the timer.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    puts "FAIL constraint matches nothing: $line"
    incr failures
  }
}

# check_setup reports unconstrained endpoints and unclocked registers as
# warnings, so its report is read. It also lists the first stage behind an
# asynchronous input that only a set_max_delay bounds; such an endpoint
# passes when the timer finds that bounded path to it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
set listing ""
foreach line [split $setup_log "\n"] {
  if {[regexp {There (is|are) \d+ unclocked register} $line]} {
    puts "FAIL check_setup: [string trim $line]"
    incr failures
    set listing ""
  } elseif {[regexp {There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing endpoints
  } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      puts "FAIL unconstrained endpoint $name"
      incr failures
    } else {
      puts "bounded only by set_max_delay: $name"
    }
  } else {
    set listing ""
  }
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name lies outside the die"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Cells are not legal yet, so the grid check covers the grid and the macros
# alone. Every supply pin must still be on a net.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      puts "FAIL supply [$net getName]: $message"
      incr failures
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  puts "FAIL $floating supply pins are on no net"
  incr failures
}

if {$failures > 0} {
  error "$failures flow checks failed"
}
puts "Flow checks passed: constraints, [llength $macros] macros, supplies"
