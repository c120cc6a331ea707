export DESIGN_NAME = rbn_core
export DESIGN_NICKNAME = rbn_core
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/rbn_core

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/rbn_core.sdc

# FLOORPLAN
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl die rbn_core)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl core rbn_core)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_taps.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/bank_registers.tcl
export SCAN_CHAINS = 8
