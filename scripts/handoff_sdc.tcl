# Usage, from the project's root, with the HANDOFF_ variables that
# scripts/handoff.sh sets: openroad -no_init -exit scripts/handoff_sdc.tcl for
# HANDOFF_STEP write, sta -no_init -exit scripts/handoff_sdc.tcl for check.
set level $::env(HANDOFF_LEVEL)
set corners {slow typ fast}

if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }

  if {$::env(HANDOFF_STEP) eq "write"} {
    # The constraints find registers by patterns such as u_bridge?access_rdata*,
    # which match the database's flat names but not the escaped names of a
    # Verilog netlist read by sta. The constraints are therefore read on the
    # database, as sign-off reads them.
    read_db $::env(HANDOFF_ODB)

    # Each port delay refers to the register nearest the mean clock arrival
    # over all three corners, so every corner's extraction is read first.
    foreach corner $corners {
      read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
    }
    set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    write_sdc -no_timestamp $::env(HANDOFF_SDC)

    set channel [open $::env(HANDOFF_SDC)]
    set text [read $channel]
    close $channel
    set channel [open $::env(HANDOFF_SDC) w]
    set units [lmap quantity {time capacitance} {
      string cat [sta::unit_scale_abbreviation $quantity] [sta::unit_suffix $quantity]
    }]
    puts $channel "# Written by scripts/handoff_sdc.tcl (make handoff) from constraints/$level.sdc\
      in mode $::SIGNOFF_MODE, in [join $units { and }]"
    puts -nonewline $channel $text
    close $channel
  } else {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_AGAIN)
  }
} error]} {
  puts "Error: $error"
  exit 1
}
