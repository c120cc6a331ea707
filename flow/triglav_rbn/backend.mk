include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
BACKEND_DIR = $(FLOW_DIR)/backend

# CLOCK TREE
# The partition is a macro sink whose view carries its own tree as
# min_clock_tree_path and max_clock_tree_path arcs, which the tree builder
# takes as the sink's insertion delay. The views must be the routed ones.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_DIR)/partition_latency.tcl
export CORE_LATENCY = $(CORE_RESULTS)/final/rbn_core_slow_latency.txt
export BACKEND_SDC_FILE = $(PROJECT_DIR)/constraints/triglav_rbn.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/partition_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# GDS
# The partition's layout is merged into the top's.
export ADDITIONAL_GDS += $(CORE_RESULTS)/6_final.gds
