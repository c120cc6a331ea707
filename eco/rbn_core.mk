# The partition's flow settings with the ECO's RTL copy and results folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/rbn_core/backend.mk
export FLOW_VARIANT = eco
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/eco/src/rtl/*.sv))
