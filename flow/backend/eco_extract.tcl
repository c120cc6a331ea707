source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc

# Extraction drops the router's patches from the wires in memory, so this
# session only writes the parasitics and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# CORNER COPIES
# Sign-off times the slow corner with the extracted capacitance scaled by
# 1.12 and the fast corner by 0.88 (maximum and minimum RC). The repair reads
# copies scaled the same way, or it stops short of sign-off's slow slack. Its
# slew and capacitance check reads the slow copy with 10% more (1.232).
set corner_spefs {}
foreach {corner scale} {slow 1.12 fast 0.88 slow_margin 1.232} {
  set copy [file rootname $::env(ECO_SPEF)]_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(ECO_SPEF) > $copy
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
    error "No capacitance unit to scale in $::env(ECO_SPEF)"
  }
  if {$corner ne "slow_margin"} {
    dict set corner_spefs $corner $copy
  }
}

# TIMING
# The port budgets count from the mean clock arrival, so the constraints are
# read once the wires are, and the loads that they set need the parasitics
# read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(BACKEND_SDC_FILE)
dict for {corner copy} $corner_spefs {
  read_spef -corner $corner $copy
}
puts [format "Extracted timing of %s: setup %.3f ns, hold %.3f ns" [file tail $::env(ECO_ODB)] \
  [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
