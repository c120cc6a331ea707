source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc

# Extraction drops the router's patches from the wires in memory, so this
# session only writes the parasitics and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# TIMING
# The port budgets count from the mean clock arrival, so the constraints are
# read once the wires are, and the loads that they set need the parasitics
# read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(BACKEND_SDC_FILE)
read_spef $::env(ECO_SPEF)
puts [format "Extracted timing of %s: setup %.3f ns, hold %.3f ns" [file tail $::env(ECO_ODB)] \
  [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
