# The top's flow settings with the ECO's partition and results folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/triglav_rbn/backend.mk
export FLOW_VARIANT = eco
CORE_RESULTS = $(PROJECT_DIR)/build/flow/rbn_core/results/$(PLATFORM)/rbn_core/eco
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/eco/src/rtl/*.sv))
