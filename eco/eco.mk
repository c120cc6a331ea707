# RELEASE 1.1 ECO
# The frozen RTL and testbench stay as release 1.0 has them. The ECO's copy
# is theirs with the patches in eco/ applied, and is made again whenever a
# patch or a frozen file differs from what the copy was made from.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src:
	@key=$$(cat $(ECO_PATCHES) rtl/*.sv tb/*.sv | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_SRC)/.key 2>/dev/null)" != "$$key" ]; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  echo $$key > $(ECO_SRC)/.key && echo "eco-src: patched copy in $(ECO_SRC)"; \
	else \
	  echo "eco-src: copy unchanged"; \
	fi

# STAGES
# An ECO stage runs again only when the hash of its inputs differs from its
# stamp: the files that it names and the stamp of the stage before it.
ECO_STAMPS = $(BUILD)/eco/stamps
ECO_CORE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/rbn_core.mk WORK_HOME=$(BUILD)/rbn_core NUM_CORES=$(NUM_CORES)
ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/triglav_rbn.mk WORK_HOME=$(BUILD)/triglav_rbn NUM_CORES=$(NUM_CORES)
eco_results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/eco
eco_reports = $(BUILD)/$(1)/reports/$(PLATFORM)/$(1)/eco

# Arguments: stage, stamps of the stages before it, command, input files.
define eco_stage
@mkdir -p $(ECO_STAMPS)
@key=$$(cat $(2) $(4) | sha256sum | cut -d' ' -f1) && stamp=$(ECO_STAMPS)/$(1) && \
if [ "$$(cat $$stamp 2>/dev/null)" = "$$key" ]; then \
  echo "eco $(1): inputs unchanged"; \
else \
  rm -f $$stamp && $(3) && echo $$key > $$stamp; \
fi
endef

ECO_CORE_CONFIG = eco/rbn_core.mk flow/rbn_core/backend.mk flow/rbn_core/config.mk flow/common.mk
ECO_TOP_CONFIG = eco/triglav_rbn.mk flow/triglav_rbn/backend.mk flow/triglav_rbn/config.mk flow/common.mk

.PHONY: eco-synth-core eco-synth-top eco-core eco-views-core eco-top eco-views-top eco-build

eco-build: eco-views-top

# The patched RTL synthesized alone: equivalence compares the ECO's final
# netlist with it.
eco-synth-core: eco-src $(BANK_LIBS)
	$(call eco_stage,synth_core,$(ECO_SRC)/.key,\
	  $(ECO_CORE) do-yosys-canonicalize do-yosys,$(ECO_CORE_CONFIG) constraints/rbn_core.sdc)

# The top's own netlist does not change, since rbn_core is a black box in
# its synthesis, but it is made again from the patched copy all the same.
eco-synth-top: eco-src $(BANK_LIBS)
	$(call eco_stage,synth_top,$(ECO_SRC)/.key,\
	  $(ECO_TOP) do-yosys-canonicalize do-yosys,$(ECO_TOP_CONFIG) constraints/triglav_rbn.sdc)

# The ECO on the release's final database of the partition, then the flow's
# final report, extraction and GDS on its result.
eco-core: eco-synth-core
	$(call eco_stage,core,$(call stamps,rbn_core)/gds $(ECO_STAMPS)/synth_core,\
	  mkdir -p $(call eco_results,rbn_core) && \
	  cp $(call results,rbn_core)/6_final.odb $(call eco_results,rbn_core)/5_eco_start.odb && \
	  cp $(call results,rbn_core)/6_final.sdc $(call eco_results,rbn_core)/5_route.sdc && \
	  cp $(call results,rbn_core)/6_final.sdc $(call eco_results,rbn_core)/6_1_fill.sdc && \
	  $(ECO_CORE) run RUN_SCRIPT=$(CURDIR)/eco/reg_busy.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(ECO_CORE) do-6_final.sdc do-6_report do-gds && \
	  $(ECO_CORE) run RUN_SCRIPT=$(CURDIR)/flow/backend/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_check \
	    ECO_ODB=6_final.odb ECO_SPEF=$(BUILD)/rbn_core/objects/$(PLATFORM)/rbn_core/eco/6_eco_check.spef,\
	  eco/reg_busy.tcl flow/backend/eco_procs.tcl flow/backend/eco_extract.tcl flow/scripts/scan_procs.tcl \
	  flow/scripts/fastroute.tcl $(ECO_CORE_CONFIG))

# Views of each corner in a session of their own, with the mean clock
# arrivals that the top's tree is balanced to.
eco-views-core: eco-core
	$(call eco_stage,views_core,$(ECO_STAMPS)/core,\
	  for corner in slow typ fast; do \
	    $(ECO_CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final VIEW_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	    $(ECO_CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_latency.tcl VIEW_CORNER=$$corner \
	      RUN_LOG_NAME_STEM=6_latency_$$corner || exit 1; \
	  done,\
	  flow/scripts/write_views.tcl flow/scripts/core_latency.tcl $(ECO_CORE_CONFIG))

# The top's database stays as the release has it. Its final files are
# copied into the ECO's folder, and its GDS is merged again with the ECO's
# partition.
ECO_TOP_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

eco-top: eco-views-core eco-synth-top
	$(call eco_stage,top,$(call stamps,triglav_rbn)/gds $(ECO_STAMPS)/views_core,\
	  mkdir -p $(call eco_results,triglav_rbn) && \
	  for file in $(ECO_TOP_FINAL); do \
	    cp $(call results,triglav_rbn)/$$file $(call eco_results,triglav_rbn)/ || exit 1; \
	  done && \
	  $(ECO_TOP) do-gds,\
	  $(ECO_TOP_CONFIG))

# VIEWS OF THE TOP
# The top's abstract and timing views with the ECO's partition, each corner
# in a session of its own, read back against the final netlist.
ECO_TOP_VIEWS = $(call eco_results,triglav_rbn)/final
eco_top_views = $(ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final \
  VIEW_MODE=func_on VIEW_SDC=$(CURDIR)/constraints/triglav_rbn.sdc \
  VIEW_TAPS=$(CURDIR)/flow/triglav_rbn/power_sources.toml \
  ADDITIONAL_TYP_LIBS=$(call eco_results,rbn_core)/final/rbn_core_typ.lib

eco-views-top: eco-top
	$(call eco_stage,views_top,$(ECO_STAMPS)/top,\
	  for corner in slow typ fast; do \
	    $(eco_top_views) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	  done,\
	  flow/scripts/write_views.tcl flow/scripts/view_supplies.tcl constraints/triglav_rbn.sdc \
	  flow/triglav_rbn/power_sources.toml $(ECO_TOP_CONFIG))
	@$(MAKE) --no-print-directory views-top-check TOP_VIEWS=$(ECO_TOP_VIEWS) \
	  VIEW_RESULTS=$(call eco_results,triglav_rbn)

# OWN CHECKS ON THE ECO'S NETLISTS
ECO_FINAL_CORE = $(call eco_results,rbn_core)/6_final.odb
ECO_FINAL_TOP = $(call eco_results,triglav_rbn)/6_final.odb
ECO_CORE_CHAINS = $(call eco_reports,rbn_core)/scan_chains.rpt
ECO_SIGNOFF_CORE = build/signoff/rbn_core-eco
ECO_SIGNOFF_TOP = build/signoff/triglav_rbn-eco
eco_own = CORE_NETLIST=$(ECO_FINAL_CORE) TOP_NETLIST=$(ECO_FINAL_TOP) CORE_CHAINS=$(ECO_CORE_CHAINS) \
  TOP_CHAINS=$(call reports,triglav_rbn)/scan_chains.rpt \
  LAYOUT_CORE_ODB=$(ECO_FINAL_CORE) LAYOUT_TOP_ODB=$(ECO_FINAL_TOP) \
  ANTENNA_GDS=$(call eco_results,triglav_rbn)/6_final.gds \
  CROSSING_CORE_NETLIST=$(call eco_results,rbn_core)/6_final.v \
  CROSSING_TOP_NETLIST=$(call eco_results,triglav_rbn)/6_final.v \
  FLAT_TOP_OUT=$(ECO_SIGNOFF_TOP) FLAT_CORE_OUT=$(ECO_SIGNOFF_CORE) \
  IR_POWER=$(ECO_SIGNOFF_TOP)/power/instances.tsv IR_CORE_REPORT=$(ECO_SIGNOFF_CORE)/report.json

.PHONY: eco-layout-checks eco-timing-checks eco-own-checks eco-bad-cases

eco-layout-checks: eco-build
	@status=0; \
	$(MAKE) --no-print-directory scan-flush $(eco_own) || status=1; \
	$(MAKE) --no-print-directory power-sim $(eco_own) || status=1; \
	$(MAKE) --no-print-directory check-layout $(eco_own) || status=1; \
	$(MAKE) --no-print-directory flat-crossings $(eco_own) || status=1; \
	$(MAKE) --no-print-directory antenna-strict $(eco_own) || status=1; \
	$(MAKE) --no-print-directory eco-top-frozen || status=1; \
	exit $$status

# FROZEN TOP
# Sign-off's frozen check will not compare a database with a copy equal to
# it, which the top's ECO database is. This stands in for it: the two must be
# equal byte for byte.
FROZEN_START ?= $(call results,triglav_rbn)/6_final.odb
FROZEN_FINAL ?= $(ECO_FINAL_TOP)

.PHONY: eco-top-frozen eco-top-frozen-bad

eco-top-frozen:
	@test -s $(FROZEN_START) && test -s $(FROZEN_FINAL) || { echo "FAIL eco-top-frozen: a database is missing"; exit 1; }
	@sha256sum $(FROZEN_START) $(FROZEN_FINAL)
	@if cmp -s $(FROZEN_START) $(FROZEN_FINAL); then \
	  echo "PASS eco-top-frozen: $(FROZEN_FINAL) equals $(FROZEN_START)"; \
	else \
	  echo "FAIL eco-top-frozen: $(FROZEN_FINAL) differs from $(FROZEN_START)"; exit 1; \
	fi

# The partition's pair, which differs by the ECO's register, must fail.
eco-top-frozen-bad:
	! $(MAKE) --no-print-directory eco-top-frozen FROZEN_START=$(FINAL_CORE) FROZEN_FINAL=$(ECO_FINAL_CORE)

eco-timing-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing $(eco_own) || status=1; \
	$(MAKE) --no-print-directory ir-levels $(eco_own) || status=1; \
	exit $$status

eco-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-layout-checks || status=1; \
	$(MAKE) --no-print-directory eco-timing-checks || status=1; \
	exit $$status

# Each own check's bad case on the ECO's build, after eco-own-checks.
ECO_BAD_CASES ?= scan-flush-bad power-sim-bad check-layout-bad flat-crossings-bad antenna-strict-bad \
  eco-top-frozen-bad flat-timing-bad ir-levels-bad views-top-bad

eco-bad-cases:
	@status=0; for target in $(ECO_BAD_CASES); do \
	  $(MAKE) --no-print-directory $$target $(eco_own) TOP_VIEWS=$(ECO_TOP_VIEWS) \
	    VIEW_RESULTS=$(call eco_results,triglav_rbn) > build/eco/$$target.log 2>&1 \
	    && echo "PASS $$target" || { echo "FAIL $$target (build/eco/$$target.log)"; status=1; }; \
	done; exit $$status

# SIGN-OFF OF THE ECO
ECO_TOP_SIGNOFF_JOBS ?= $(if $(filter PASS,$(shell python3 -c 'import json; \
  print(json.load(open("$(ECO_SIGNOFF_CORE)/report.json"))["verdict"])' 2>/dev/null)),6,2)

.PHONY: signoff-eco-core-run signoff-eco-top-run

signoff-eco-core-run:
	signoff run signoff/rbn_core_eco.toml -j $(SIGNOFF_JOBS)

signoff-eco-top-run:
	signoff run signoff/triglav_rbn_eco.toml -j $(ECO_TOP_SIGNOFF_JOBS)

# PATHS AT THE NEW REGISTER
# Sign-off gives no slack per port. This reads the setup on reg_busy, the
# register's reset and scan links, and the hold of the shell's two busy
# synchronizers, on sign-off's databases of both levels.
.PHONY: reg-busy-paths

reg_busy_runs = core:slow_1p08V_125C:func_on core:fast_1p32V_m40C:func_on core:fast_1p32V_m40C:scan_shift \
  top:slow_1p08V_125C:func_on top:fast_1p32V_m40C:func_on

reg-busy-paths:
	@mkdir -p build/eco; status=0; \
	for run in $(reg_busy_runs); do \
	  level=$${run%%:*}; rest=$${run#*:}; corner=$${rest%:*}; mode=$${rest#*:}; \
	  log=build/eco/reg_busy_$${level}_$${corner}_$$mode.log; \
	  if [ $$level = core ]; then signoff_dir=$(ECO_SIGNOFF_CORE); sdc=constraints/rbn_core.sdc; \
	  else signoff_dir=$(ECO_SIGNOFF_TOP); sdc=constraints/triglav_rbn.sdc; fi; \
	  REG_BUSY_LEVEL=$$level REG_BUSY_SIGNOFF=$$signoff_dir REG_BUSY_CORNER=$$corner REG_BUSY_MODE=$$mode \
	    REG_BUSY_SDC=$$sdc REG_BUSY_CORE_VIEWS=$(call eco_results,rbn_core)/final \
	    openroad -exit -no_init -threads 4 scripts/reg_busy_paths.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|setup|hold|removal|max delay) ' $$log || { echo "FAIL $$log"; status=1; }; \
	done; exit $$status
