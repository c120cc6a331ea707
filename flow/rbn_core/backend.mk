include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
BACKEND_DIR = $(FLOW_DIR)/backend

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BACKEND_DIR)/bank_branches.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/post_cts.tcl
export BACKEND_SDC_FILE = $(PROJECT_DIR)/constraints/rbn_core.sdc
export BANK_CLOCK_LATE = 0.8
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# VIEWS
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(BANK_VIEWS)/$(BANK_MACRO)_typ_1p20V_25C.lib

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/antennas.tcl

# Decap cells break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINAL REPORT
# The partition has no VDD. Its drop on VDD_SW is the sign-off command's
# figure, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
