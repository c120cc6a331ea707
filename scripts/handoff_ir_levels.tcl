# The check of make ir-levels, with each analysis also writing the current of
# every grid resistor. The tap currents are summed from those files, so the
# model stays exactly the check's own.
rename analyze_power_grid analyze_power_grid_alone
proc analyze_power_grid {args} {
  analyze_power_grid_alone {*}$args -enable_em -em_outfile $::env(IR_OUT)/[dict get $args -net].current.csv
}

source scripts/ir_levels.tcl
