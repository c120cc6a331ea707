export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

BANK_MACRO = RM_IHPSG13_1P_2048x64_c2_bm_bist
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# CORNERS
# Setup is repaired at slow and hold at both corners. The views of the bank
# macro go with the standard cells at each corner.
export CORNERS = slow fast
# The bank views come from run-time copies with a corrected output load limit
# (see the Makefile).
BANK_VIEWS = $(PROJECT_DIR)/build/flow/kit
KIT_SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(BANK_VIEWS)/$(BANK_MACRO)_slow_1p08V_125C.lib
KIT_FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(BANK_VIEWS)/$(BANK_MACRO)_fast_1p32V_m55C.lib
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(ADDITIONAL_FAST_LIBS)

# Synthesis maps to the slow corner. It never needs the partition's views.
export LIB_FILES = $(KIT_SLOW_LIBS)
export ADDITIONAL_LEFS += $(KIT_DIR)/lef/$(BANK_MACRO).lef
export ADDITIONAL_GDS += $(KIT_DIR)/gds/$(BANK_MACRO).gds

# SYNTHESIS
# Hierarchical synthesis keeps each unit's name on its cells. The area
# script of ABC maps for delay on this kit and gives faster logic than the
# speed script.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11111

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export PLACE_DENSITY = 0.60

# The placer's congestion estimate charges every net from the hub to a bank
# to the Metal5 over the banks it spans, and its routability passes then took
# 15 minutes. The global router found no overflow on that placement.
export GPL_ROUTABILITY_DRIVEN = 0

# REPORTS
# The stock metrics are skipped, since report_place.tcl gives the placed
# figures.
export SKIP_REPORT_METRICS = 1
