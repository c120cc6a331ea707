source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Flops become scan flops in a session of their own, between synthesis and
# the floorplan, and before the grid, which scan_replace fails on. It puts new
# instances in place of the old, so an exception that was loaded before would
# keep its -from and lose its -to, and cover every path of that clock.
scan_replace
write_db $::env(RESULTS_DIR)/1_synth.odb

# The constraints are read afresh on the scan flops, so that those naming
# their scan pins take hold in the flow.
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_synth.sdc
