export DESIGN_NAME = triglav_rbn
export DESIGN_NICKNAME = triglav_rbn
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/triglav_rbn
CORE_RESULTS = $(PROJECT_DIR)/build/flow/rbn_core/results/$(PLATFORM)/rbn_core/base

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/triglav_rbn.sdc
export SYNTH_BLACKBOXES = rbn_core

# FLOORPLAN
# The partition comes in as a hardened block, with the views written from its
# final database, or from its placed one until that exists.
CORE_VIEWS = $(if $(wildcard $(CORE_RESULTS)/final/rbn_core.lef),$(CORE_RESULTS)/final,$(CORE_RESULTS))
export ADDITIONAL_LEFS += $(CORE_VIEWS)/rbn_core.lef
export ADDITIONAL_SLOW_LIBS = $(CORE_VIEWS)/rbn_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CORE_VIEWS)/rbn_core_fast.lib
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl die triglav_rbn)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl core triglav_rbn)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# The macro placer checks that each macro with its halo fits in the core
# area, fixed ones too, and the partition fills the strip. Its real keep-out
# comes from the rows.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/join.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# Sign-off times the slow corner with the extracted capacitance scaled by
# 1.12, and one stream driver then came to 305 fF against Liberty's 300. The
# repairs keep 15% clear of the capacitance and slew limits.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SCAN_CHAINS = 2
