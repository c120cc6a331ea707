# The kit's antenna deck and OpenROAD's checker count a driver that only a
# higher metal joins, so a gate can collect charge from its lower wires
# before the driver protects it. The stricter deck (make antenna-strict)
# finds such gates, and make antenna-pins lists their cell pins. Each listed
# pin gets a diode beside it on the routed database, and its net is routed
# again. A pin whose diode is already in place is passed over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
source [file join [file dirname [info script]] eco_procs.tcl]

# LISTED PINS
set pins {}
set handle [open $::env(DIODE_PINS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 2} {
    error "Unread line of $::env(DIODE_PINS): $line"
  }
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
    error "No pin $pin_name on $inst_name"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "Pin $pin_name of $inst_name has no net"
  }
  lappend pins $iterm
}

set missing {}
foreach iterm $pins {
  set name "antenna_diode_[[$iterm getNet] getId]"
  if {[$block findInst $name] eq "NULL"} {
    lappend missing [list $iterm $name]
  }
}
puts "Listed pins: [llength $pins], diodes to add: [llength $missing]"
if {[llength $missing] == 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# DIODES
# A diode starts at the pin, outside a macro's outline on the pin's edge, and
# legalization takes it to the nearest free site.
set before [eco_snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set gap [ord::microns_to_dbu 1.0]
foreach entry $missing {
  lassign $entry iterm name
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    if {$y >= [$outline yMax] - $gap} {
      set y [expr {[$outline yMax] + $gap}]
    } elseif {$y <= [$outline yMin] + $gap} {
      set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
    }
  }
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  puts "[$inst getName]/[[$iterm getMTerm] getName]: $name on [[$iterm getNet] getName]"
}
global_connect

eco_legalize $block $before
eco_reroute $block $before $::env(REPORTS_DIR)/5_diodes_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
