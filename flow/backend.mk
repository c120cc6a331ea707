NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
BUILD = $(CURDIR)/build/flow

export FLOW_HOME
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/backend.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
CORE = $(call orfs,rbn_core)
TOP = $(call orfs,triglav_rbn)
include flow/stage.mk

.PHONY: core top cts-core grt-core route-core eco-core sinks-core eco-last-core diodes-core gds-core views-core-final picture-core \
  cts-top grt-top route-top eco-top gds-top picture-top

core: views-core-final picture-core
top: picture-top

# RBN_CORE
# Each stage starts from the placed database of the main Makefile's place
# stage. Detailed routing starts only once global route shows no overflow and
# timing nearly met, so the two are separate targets.
cts-core:
	$(call stage,rbn_core,cts,place,$(CORE) do-4_1_cts do-4_cts,flow/backend/clock_edit.tcl)

grt-core: cts-core
	$(call stage,rbn_core,grt,cts,$(CORE) do-5_1_grt)

route-core: grt-core
	$(call stage,rbn_core,route,grt,$(CORE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The last repair runs on extracted parasitics of the routed database, as an
# ECO that routes only the nets it touched. The reroute moves slack by a few
# tenths of a nanosecond, so a second round starts from the first one's
# result, and stops early when there is nothing to repair. The result is
# extracted again for the log.
eco_extract = run RUN_SCRIPT=$(CURDIR)/flow/backend/eco_extract.tcl
eco_spef = $(BUILD)/$(1)/objects/$(PLATFORM)/$(1)/base/$(2).spef
eco_round = $(eco_extract) RUN_LOG_NAME_STEM=5_4_extract ECO_ODB=5_3_fillcell.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_3_fillcell) && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
    ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(call eco_spef,$(1),5_3_fillcell) && \
  $(call orfs,$(1)) $(eco_extract) RUN_LOG_NAME_STEM=5_5_extract ECO_ODB=5_route.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_4_eco) && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
    ECO_INPUT=5_route.odb ECO_SPEF=$(call eco_spef,$(1),5_4_eco) && \
  $(call orfs,$(1)) $(eco_extract) RUN_LOG_NAME_STEM=5_5_check ECO_ODB=5_route.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_route)

eco-core: route-core
	$(call stage,rbn_core,eco,route,$(CORE) $(call eco_round,rbn_core),\
	  flow/backend/eco.tcl flow/backend/eco_extract.tcl flow/backend/eco_procs.tcl)

picture = run RUN_SCRIPT=$(CURDIR)/flow/backend/picture.tcl RUN_LOG_NAME_STEM=6_picture

# The typical bank view gets the same load limit fix as the other two.
TYP_BANK_LIB = $(BUILD)/kit/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib

$(TYP_BANK_LIB): $(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(notdir $(TYP_BANK_LIB))
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# Register clock pins still over the slew bound at the typical corner get a
# buffer each, on the routed database.
clock_sinks = run RUN_SCRIPT=$(CURDIR)/flow/backend/clock_sinks.tcl RUN_LOG_NAME_STEM=5_6_clock_sinks \
  ECO_SPEF=$(call eco_spef,$(1),5_route)

sinks-core: eco-core $(TYP_BANK_LIB)
	$(call stage,rbn_core,sinks,eco,$(CORE) $(call clock_sinks,rbn_core),flow/backend/clock_sinks.tcl flow/backend/eco_procs.tcl)

# The lane's tap chain crosses every bank slice, and the second round's
# reroute of a few nets on it can leave a miss of some tenths of a
# nanosecond. A third round starts from the clock sink step's result,
# extracted again, and ends with nothing to do when nothing misses.
eco_last = $(eco_extract) RUN_LOG_NAME_STEM=5_7_extract ECO_ODB=5_route.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_6_sinks) && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco.tcl RUN_LOG_NAME_STEM=5_7_eco \
    ECO_INPUT=5_route.odb ECO_SPEF=$(call eco_spef,$(1),5_6_sinks) && \
  $(call orfs,$(1)) $(eco_extract) RUN_LOG_NAME_STEM=5_7_check ECO_ODB=5_route.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_7_route)

eco-last-core: sinks-core
	$(call stage,rbn_core,eco_last,sinks,$(CORE) $(call eco_last,rbn_core),\
	  flow/backend/eco.tcl flow/backend/eco_extract.tcl flow/backend/eco_procs.tcl)

# Gates that the stricter antenna deck finds in the partition get a diode
# beside their pin, from the list that make antenna-pins writes. The result
# is extracted again for the log.
diodes = run RUN_SCRIPT=$(CURDIR)/flow/backend/diodes.tcl RUN_LOG_NAME_STEM=5_8_diodes \
    DIODE_PINS=$(CURDIR)/flow/$(1)/diode_pins.txt && \
  $(call orfs,$(1)) $(eco_extract) RUN_LOG_NAME_STEM=5_8_check ECO_ODB=5_route.odb \
    ECO_SPEF=$(call eco_spef,$(1),5_8_diodes)

diodes-core: eco-last-core
	$(call stage,rbn_core,diodes,eco_last,$(CORE) $(call diodes,rbn_core),\
	  flow/backend/diodes.tcl flow/backend/eco_procs.tcl flow/rbn_core/diode_pins.txt)

gds-core: diodes-core
	$(call stage,rbn_core,gds,diodes,\
	  $(CORE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

picture-core: gds-core
	$(call stage,rbn_core,picture,gds,$(CORE) $(picture),flow/backend/picture.tcl)

# Each timing view is written in a session with its corner alone, or the fast
# view takes the slow clock-to-output. They go to final/, which the top's
# floorplan takes in place of the placed views once it exists, with the mean
# clock arrivals that the top's tree is balanced to.
views-core-final: gds-core $(TYP_BANK_LIB)
	$(call stage,rbn_core,views_final,gds,\
	  for corner in slow typ fast; do \
	    $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final VIEW_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	    $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_latency.tcl VIEW_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=6_latency_$$corner || exit 1; \
	  done,\
	  flow/scripts/write_views.tcl flow/scripts/core_latency.tcl)

# TOP
# The top's floorplan and placement are the main Makefile's (make place-top).
cts-top:
	$(call stage,triglav_rbn,cts,place,$(TOP) do-4_1_cts do-4_cts,flow/backend/clock_edit.tcl)

grt-top: cts-top
	$(call stage,triglav_rbn,grt,cts,$(TOP) do-5_1_grt)

route-top: grt-top
	$(call stage,triglav_rbn,route,grt,$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

eco-top: route-top
	$(call stage,triglav_rbn,eco,route,$(TOP) $(call eco_round,triglav_rbn),\
	  flow/backend/eco.tcl flow/backend/eco_extract.tcl flow/backend/eco_procs.tcl)

gds-top: eco-top
	$(call stage,triglav_rbn,gds,eco,\
	  $(TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

picture-top: gds-top
	$(call stage,triglav_rbn,picture,gds,$(TOP) $(picture),flow/backend/picture.tcl)
