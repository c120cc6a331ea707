NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
BUILD = $(CURDIR)/build/flow

export FLOW_HOME
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
CORE = $(call orfs,rbn_core)
TOP = $(call orfs,triglav_rbn)
include flow/stage.mk

.PHONY: synth synth-core synth-top floorplan-core global-place-core place-core views-core \
  floorplan-top place-top ci-flow check-floorplan check-floorplan-bad power-sources

# BANK VIEWS
# The kit's bank views give A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the picofarad, so every load breaks it and repair stops
# (RSZ-0169). The flow reads copies with 0.064 pF, the value in farads.
BANK_LIBS = $(addprefix $(BUILD)/kit/RM_IHPSG13_1P_2048x64_c2_bm_bist_, \
  slow_1p08V_125C.lib fast_1p32V_m55C.lib)

$(BUILD)/kit/%.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# SYNTHESIS
synth: synth-core synth-top

synth-core: $(BANK_LIBS)
	$(call stage,rbn_core,synth,,$(CORE) do-yosys-canonicalize do-yosys)
	@tclsh flow/scripts/cell_count.tcl $(call results,rbn_core)/1_2_yosys.v rbn_core \
	  | tee $(BUILD)/rbn_core/cells.txt

# Synthesis ends with the netlist. The floorplan reads it into a database,
# which for the top needs the partition's views.
synth-top: $(BANK_LIBS)
	$(call stage,triglav_rbn,synth,,$(TOP) do-yosys-canonicalize do-yosys)
	@tclsh flow/scripts/cell_count.tcl $(call results,triglav_rbn)/1_2_yosys.v triglav_rbn \
	  | tee $(BUILD)/triglav_rbn/cells.txt

# PARTITION
# Scan flops replace the plain ones in the synthesized database, before the
# floorplan reads it with the constraints.
scan_replace = run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace

floorplan-core: synth-core
	$(call stage,rbn_core,floorplan,synth,\
	  $(CORE) do-1_synth && $(CORE) $(scan_replace) && $(CORE) do-floorplan,\
	  flow/scripts/scan_replace.tcl)

global-place-core: floorplan-core
	$(call stage,rbn_core,global_place,floorplan,\
	  $(CORE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
	  flow/scripts/scan_procs.tcl)

place-core: global-place-core
	$(call stage,rbn_core,place,global_place,\
	  $(CORE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage,rbn_core,report,place,\
	  $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report,\
	  flow/scripts/report_place.tcl)

# Each timing view is written in a session with its corner alone, or the fast
# view takes the slow clock-to-output.
views-core: place-core
	$(call stage,rbn_core,views,place,\
	  $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=3_place VIEW_CORNER=slow \
	    RUN_LOG_NAME_STEM=3_views_slow && \
	  $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=3_place VIEW_CORNER=fast \
	    RUN_LOG_NAME_STEM=3_views_fast,\
	  flow/scripts/write_views.tcl)

# TOP
floorplan-top: views-core synth-top
	$(call stage,triglav_rbn,floorplan,synth,\
	  $(TOP) do-1_synth && $(TOP) $(scan_replace) && $(TOP) do-floorplan,\
	  flow/scripts/scan_replace.tcl)

place-top: floorplan-top
	$(call stage,triglav_rbn,place,floorplan,$(TOP) do-place,flow/scripts/scan_procs.tcl)
	$(call stage,triglav_rbn,report,place,\
	  $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report,\
	  flow/scripts/report_place.tcl)

# CHECKS
ci-flow: global-place-core
	@status=0; \
	$(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_3_place_gp || status=1; \
	exit $$status

CHECK_STAGE ?= $(if $(wildcard $(call results,rbn_core)/3_place.odb),3_place,3_3_place_gp)

# The request's bound taken out of the constraints must fail the flow checks
# on the request synchronizer, and on that alone.
ci-flow-bad:
	@mkdir -p $(BUILD)/cases
	sed -f tests/cases/unbounded_request.sed constraints/rbn_core.sdc > $(BUILD)/cases/unbounded_request.sdc
	! cmp -s constraints/rbn_core.sdc $(BUILD)/cases/unbounded_request.sdc
	! $(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks_bad \
	  SDC_FILE=$(BUILD)/cases/unbounded_request.sdc > $(BUILD)/ci_checks_bad.log 2>&1
	test "$$(grep -c '^FAIL' $(BUILD)/ci_checks_bad.log)" = 1
	grep -q '^FAIL unconstrained endpoint u_regs/u_req_sync/meta' $(BUILD)/ci_checks_bad.log

check-floorplan:
	@status=0; \
	$(CORE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(call results,rbn_core)/$(CHECK_STAGE).odb CHECK_PATCH=$(CHECK_PATCH) || status=1; \
	if [ -f $(call results,triglav_rbn)/3_place.odb ]; then \
	  $(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(call results,triglav_rbn)/3_place.odb \
	    CORE_CHECK=$(call reports,rbn_core)/check_floorplan.txt || status=1; \
	fi; \
	exit $$status

# A bank placed upright in the south row must fail the check, and on that
# alone.
BAD_LOG = $(BUILD)/check_floorplan_bad.log

check-floorplan-bad:
	@if $(CORE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(call results,rbn_core)/$(CHECK_STAGE).odb \
	  CHECK_PATCH=$(CURDIR)/tests/cases/flipped_bank.def > $(BAD_LOG) 2>&1; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; \
	fi
	@grep "^FAIL" $(BAD_LOG)
	@test "$$(grep -c '^FAIL' $(BAD_LOG))" = 1 && grep -qF 'FAIL orientation g_bank\[1\].' $(BAD_LOG)

power-sources:
	tclsh flow/outline.tcl sources rbn_core > flow/rbn_core/power_sources.toml
	tclsh flow/outline.tcl sources triglav_rbn > flow/triglav_rbn/power_sources.toml

# TESTS
# The landing checks, as CI runs them.
ci-flow-bad: global-place-core
.PHONY: ci-flow-bad test model scan-flush scan-flush-bad power-sim power-sim-bad

test:
	scripts/run_tests.sh

# Scheduler study of the reference model: K and the lane rate.
model:
	@mkdir -p build/model
	verilator --binary -j 4 --Mdir build/model/obj -Wno-fatal -Wno-lint -Wno-style \
	  tb/rbn_model_pkg.sv tb/rbn_model_sched.sv --top-module rbn_model_sched
	build/model/obj/Vrbn_model_sched | tee build/model/sched.log

# A sequencer that raises pwr_sw_req while the stale acknowledge is still
# high (review finding R5) must fail the switch model's check in the RTL
# bench.
BENCH_BAD = build/bench_bad
BENCH_BAD_SED ?= tests/cases/sequencer_stale_ack.sed
.PHONY: bench-bad

bench-bad:
	rm -rf $(BENCH_BAD)/rtl
	mkdir -p $(BENCH_BAD)
	cp -r rtl $(BENCH_BAD)/rtl
	sed -i -f $(BENCH_BAD_SED) $(BENCH_BAD)/rtl/rbn_power_seq.sv
	! cmp -s rtl/rbn_power_seq.sv $(BENCH_BAD)/rtl/rbn_power_seq.sv
	scripts/bench_bad.sh $(BENCH_BAD)/rtl $(BENCH_BAD)/run reset_fabric; test $$? = 1
	grep -q '^BENCH FAIL pwr_sw_req rose while pwr_sw_ack was high' $(BENCH_BAD)/run/reset_fabric.log

# OWN NETLIST CHECKS
CORE_NETLIST ?= $(call results,rbn_core)/3_place.odb
CORE_CHAINS ?= $(call reports,rbn_core)/scan_chains.rpt
TOP_NETLIST ?= $(call results,triglav_rbn)/1_2_yosys.v
SIMCHECKS = build/simchecks

scan-flush:
	scripts/scan_flush.sh core $(CORE_NETLIST) $(CORE_CHAINS)
	scripts/scan_flush.sh top $(TOP_NETLIST) $(CORE_NETLIST) $(CORE_CHAINS) $(TOP_CHAINS)

# Run after scan-flush: each generator must change the netlist, and the check must fail on it.
scan-flush-bad:
	@mkdir -p $(SIMCHECKS)/cases
	sed -f tests/cases/scan_cut_chain.sed $(SIMCHECKS)/scan_flush_core/rbn_core.v > $(SIMCHECKS)/cases/rbn_core_cut.v
	! cmp -s $(SIMCHECKS)/scan_flush_core/rbn_core.v $(SIMCHECKS)/cases/rbn_core_cut.v
	! OUT=$(SIMCHECKS)/scan_flush_bad scripts/scan_flush.sh core $(SIMCHECKS)/cases/rbn_core_cut.v $(CORE_CHAINS)
	test "$$(grep -c '^FAIL' $(SIMCHECKS)/scan_flush_bad/scan_flush.log)" = 1
	grep -q '^FAIL chain 3:' $(SIMCHECKS)/scan_flush_bad/scan_flush.log
	awk -f tests/cases/sequencer_test_mode.awk $(SIMCHECKS)/scan_flush_top/triglav_rbn.v \
	  $(SIMCHECKS)/scan_flush_top/triglav_rbn.v > $(SIMCHECKS)/cases/triglav_rbn_seq.v
	! cmp -s $(SIMCHECKS)/scan_flush_top/triglav_rbn.v $(SIMCHECKS)/cases/triglav_rbn_seq.v
	! OUT=$(SIMCHECKS)/scan_flush_top_bad scripts/scan_flush.sh top $(SIMCHECKS)/cases/triglav_rbn_seq.v \
	  $(SIMCHECKS)/scan_flush_core/rbn_core.v $(CORE_CHAINS) $(TOP_CHAINS)
	grep -q '^FAIL shell holds' $(SIMCHECKS)/scan_flush_top_bad/scan_flush.log
	! grep '^FAIL chain' $(SIMCHECKS)/scan_flush_top_bad/scan_flush.log

power-sim:
	scripts/power_sim.sh $(TOP_NETLIST) $(CORE_NETLIST)

# Run after power-sim with the same OUT. Each case changes the clamp gate of
# m_tvalid and must fail the check that follows its name, and no other.
power-sim-bad: clean_run = $(or $(OUT),$(SIMCHECKS)/power_sim)
power-sim-bad: cases = wire:gate stray:gate enable:outputs input:inputs
power-sim-bad:
	@mkdir -p $(clean_run)_bad
	@status=0; for item in $(cases); do \
	  mode=$${item%%:*}; check="FAIL clamp $${item#*:}"; run=$(clean_run)_bad/$$mode; \
	  awk -v mode=$$mode -f tests/cases/clamp_bypass.awk $(clean_run)/triglav_rbn.v > $$run.v \
	    && ! cmp -s $(clean_run)/triglav_rbn.v $$run.v || { echo "$$mode: no case written"; status=1; continue; }; \
	  if OUT=$$run scripts/power_sim.sh $$run.v $(clean_run)/rbn_core.v > $$run.log 2>&1; then \
	    echo "$$mode: the check passed"; status=1; continue; fi; \
	  cat $$run/clamp_probes.log $$run/power_sim.log 2>/dev/null | grep '^FAIL' > $$run.fails || true; \
	  if ! grep -q "^$$check" $$run.fails || grep -v "^$$check" $$run.fails; then \
	    echo "$$mode: expected $$check alone"; status=1; continue; fi; \
	  echo "$$mode: $$(head -1 $$run.fails)"; \
	done; exit $$status

# LAYOUT CHECKS
# Utilization of the whole design, pin sides and clamps, on the final
# databases of both levels unless LAYOUT_STAGE names another stage.
LAYOUT_STAGE ?= 6_final
LAYOUT_TOP_ODB ?= $(call results,triglav_rbn)/$(LAYOUT_STAGE).odb
LAYOUT_CORE_ODB ?= $(call results,rbn_core)/$(LAYOUT_STAGE).odb
LAYOUT_LOGS = build/own/layout
check_layout = TOP_ODB=$(LAYOUT_TOP_ODB) CORE_ODB=$(LAYOUT_CORE_ODB) \
  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 scripts/check_layout.tcl

.PHONY: check-layout check-layout-bad

check-layout:
	@mkdir -p $(LAYOUT_LOGS)
	@$(check_layout) > $(LAYOUT_LOGS)/check_layout.log 2>&1; status=$$?; \
	cat $(LAYOUT_LOGS)/check_layout.log; exit $$status

# Each case names the check that it must fail. That check's line must differ
# from the clean run's, and the other checks' lines must not.
LAYOUT_CASES = layout_core_area:utilization layout_stream_pin_east:pin_sides \
  layout_core_pin_north:pin_sides layout_unclamped_load:clamps layout_clamp_enable:clamps \
  layout_ijtag_enable:clamps

check-layout-bad:
	@mkdir -p $(LAYOUT_LOGS)
	@$(check_layout) > $(LAYOUT_LOGS)/clean.log 2>&1; \
	grep '^PASS \|^FAIL ' $(LAYOUT_LOGS)/clean.log > $(LAYOUT_LOGS)/clean.results; \
	status=0; \
	for item in $(LAYOUT_CASES); do \
	  name=$${item%%:*}; check=$${item#*:}; log=$(LAYOUT_LOGS)/$$name.log; \
	  if LAYOUT_PATCH=tests/cases/$$name.tcl $(check_layout) > $$log 2>&1; then \
	    echo "$$name: all checks passed"; status=1; continue; \
	  fi; \
	  line=$$(grep "^FAIL $$check: " $$log); \
	  if [ -z "$$line" ] || grep -qxF "$$line" $(LAYOUT_LOGS)/clean.results; then \
	    echo "$$name: $$check did not fail on the case"; status=1; continue; \
	  fi; \
	  grep '^PASS \|^FAIL ' $$log | grep -v " $$check: " > $$log.others; \
	  if ! grep -v " $$check: " $(LAYOUT_LOGS)/clean.results | cmp -s - $$log.others; then \
	    echo "$$name: other checks changed"; status=1; continue; \
	  fi; \
	  echo "$$name: $$line"; \
	done; \
	exit $$status

# FLAT TIMING
# Each level's final netlist with the SPEF that sign-off extracted from it.
.PHONY: flat-timing flat-timing-bad
FLAT_TOP_OUT ?= build/signoff/triglav_rbn
FLAT_CORE_OUT ?= build/signoff/rbn_core
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_CORE_NETLIST ?= $(FLAT_CORE_OUT)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_OUT)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_OUT)/parasitics/fast_1p32V_m40C.spef
FLAT_CORE_SPEF_SLOW ?= $(FLAT_CORE_OUT)/parasitics/slow_1p08V_125C.spef
FLAT_CORE_SPEF_FAST ?= $(FLAT_CORE_OUT)/parasitics/fast_1p32V_m40C.spef
FLAT_SPEFS ?= --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
  --core-spef-slow $(FLAT_CORE_SPEF_SLOW) --core-spef-fast $(FLAT_CORE_SPEF_FAST)
FLAT_OPTIONS ?=

flat-timing:
	scripts/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --core-netlist $(FLAT_CORE_NETLIST) \
	  $(FLAT_SPEFS) $(FLAT_OPTIONS)

# The core's SPEF without the nets of bank 7, as if extracted from another
# layout, must fail the annotation check, and that check alone.
FLAT_BAD = build/flat/bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	awk -f tests/cases/spef_lost_slice.awk $(FLAT_CORE_SPEF_SLOW) > $(FLAT_BAD)/rbn_core_lost_slice.spef
	! cmp -s $(FLAT_CORE_SPEF_SLOW) $(FLAT_BAD)/rbn_core_lost_slice.spef
	scripts/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --core-netlist $(FLAT_CORE_NETLIST) \
	  --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --core-spef-slow $(FLAT_BAD)/rbn_core_lost_slice.spef \
	  --modes func_on --corners slow $(FLAT_OPTIONS) --out $(FLAT_BAD)/run > $(FLAT_BAD)/run.log 2>&1; \
	  test $$? = 2
	grep '^FAIL' $(FLAT_BAD)/run/func_on_slow/flat_timing.log
	test "$$(grep -c '^FAIL' $(FLAT_BAD)/run/func_on_slow/flat_timing.log)" = 1
	grep -q '^FAIL annotation: ' $(FLAT_BAD)/run/func_on_slow/flat_timing.log

# FLAT CROSSINGS
# Sign-off judges crossings one level at a time, so a shell synchronizer fed
# from logic inside the partition passes at both levels. This check traces
# every first stage fed from the other level through both final netlists.
.PHONY: flat-crossings flat-crossings-bad
CROSSINGS_LOGS = build/own/flat_crossings
CROSSING_CORE_NETLIST ?= $(call results,rbn_core)/6_final.v
CROSSING_TOP_NETLIST ?= $(call results,triglav_rbn)/6_final.v

flat-crossings:
	@mkdir -p $(CROSSINGS_LOGS)
	@python3 scripts/flat_crossings.py $(CROSSING_CORE_NETLIST) $(CROSSING_TOP_NETLIST) \
	  > $(CROSSINGS_LOGS)/clean.log; status=$$?; \
	grep -v '^LOCAL ' $(CROSSINGS_LOGS)/clean.log; exit $$status

# The core's final netlist with reg_busy's register replaced by a buffer, as
# if the port came from the OR of the busy terms, must fail on both busy
# synchronizers of the shell, and on nothing else.
flat-crossings-bad:
	@mkdir -p $(CROSSINGS_LOGS)
	python3 tests/cases/busy_port_unregistered.py $(CROSSING_CORE_NETLIST) $(CROSSINGS_LOGS)/busy_unregistered.v
	python3 scripts/flat_crossings.py $(CROSSINGS_LOGS)/busy_unregistered.v $(CROSSING_TOP_NETLIST) \
	  > $(CROSSINGS_LOGS)/busy_unregistered.log; test $$? = 1
	grep '^FAIL' $(CROSSINGS_LOGS)/busy_unregistered.log
	test "$$(grep -c '^FAIL ' $(CROSSINGS_LOGS)/busy_unregistered.log)" = 3
	test "$$(grep -c '^FAIL top u_seq/u_busy_sync/meta.* <- u_core/reg_busy | core port reg_busy <- ' $(CROSSINGS_LOGS)/busy_unregistered.log)" = 1
	test "$$(grep -c '^FAIL top u_stream/u_busy_sync/meta.* <- u_core/reg_busy | core port reg_busy <- ' $(CROSSINGS_LOGS)/busy_unregistered.log)" = 1
	grep -q '^FAIL flat crossings: 2 failed, [1-9][0-9]* passed, 2 apart, ' $(CROSSINGS_LOGS)/busy_unregistered.log

# TOP DROP
# Sign-off joins the partition's whole current to the middle of each of its
# pin shapes, so its drop at the top runs along the partition's own stripes,
# which the partition's run measures. This check gives the drop in the top's
# own metal, with the partition's current drawn at its own taps, beside the
# partition's drop from its run. It reads sign-off's power of each instance.
.PHONY: ir-levels ir-levels-bad
IR_LOGS = build/own/ir_levels
IR_POWER ?= build/signoff/triglav_rbn/power/instances.tsv
ir_levels = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 scripts/ir_levels.tcl

ir-levels:
	@mkdir -p $(IR_LOGS)
	@IR_POWER=$(IR_POWER) IR_OUT=$(IR_LOGS)/clean $(ir_levels) > $(IR_LOGS)/clean.log 2>&1; status=$$?; \
	grep '^PASS \|^FAIL \|^shell ' $(IR_LOGS)/clean.log; exit $$status

# Five times the shell's power must break the top's limit on VDD and VSS.
ir-levels-bad:
	@mkdir -p $(IR_LOGS)
	awk -f tests/cases/power_times_five.awk $(IR_POWER) > $(IR_LOGS)/power_times_five.tsv
	! cmp -s $(IR_POWER) $(IR_LOGS)/power_times_five.tsv
	! IR_POWER=$(IR_LOGS)/power_times_five.tsv IR_OUT=$(IR_LOGS)/bad $(ir_levels) > $(IR_LOGS)/bad.log 2>&1
	grep '^FAIL VDD ' $(IR_LOGS)/bad.log
	grep '^FAIL VSS ' $(IR_LOGS)/bad.log

# STRICTER ANTENNA DECK
# The kit's antenna deck with a diode counted only from the metal step that
# joins it to the gate, run on the top's GDS, which holds the partition's
# layout too. It takes about an hour on one thread.
.PHONY: antenna-strict antenna-strict-bad antenna-pins
ANTENNA_GDS ?= $(call results,triglav_rbn)/6_final.gds
ANTENNA_TOPCELL ?= triglav_rbn
ANTENNA_OUT ?= build/own/antenna

antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOPCELL) $(ANTENNA_OUT)

# The partition's gates in antenna-strict's report, traced in its GDS to
# their cell pins and added to the diode stage's list. Entries stay, so the
# list survives a run on a layout that has the diodes.
antenna-pins:
	$(PYTHON_EXE) scripts/antenna_trace.py $(ANTENNA_OUT)/antenna.txt \
	  $(call results,rbn_core)/6_final.gds rbn_core > $(ANTENNA_OUT)/traced.txt
	$(CORE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_pins.tcl RUN_LOG_NAME_STEM=antenna_pins \
	  ANTENNA_ODB=$(call results,rbn_core)/6_final.odb TRACE_FILE=$(CURDIR)/$(ANTENNA_OUT)/traced.txt \
	  PINS_FILE=$(CURDIR)/flow/rbn_core/diode_pins.txt

# The reader must fail release 1.2's report, which has two gates over 220,
# and the same report with every value raised by a quarter, which has four.
# A report of a clean layout has no marker to raise.
ANTENNA_CASE = tests/cases/antenna_release_1_2.lyrdb

antenna-strict-bad:
	@mkdir -p $(ANTENNA_OUT)
	! python3 scripts/antenna_report.py $(ANTENNA_CASE) > $(ANTENNA_OUT)/case.txt
	test "$$(grep -c '^FAIL gate ' $(ANTENNA_OUT)/case.txt)" = 2
	awk -f tests/cases/antenna_ratio_raised.awk $(ANTENNA_CASE) > $(ANTENNA_OUT)/raised.lyrdb
	! cmp -s $(ANTENNA_CASE) $(ANTENNA_OUT)/raised.lyrdb
	! python3 scripts/antenna_report.py $(ANTENNA_OUT)/raised.lyrdb > $(ANTENNA_OUT)/raised.txt
	test "$$(grep -c '^FAIL gate ' $(ANTENNA_OUT)/raised.txt)" = 4
	grep -q '^FAIL antenna: ' $(ANTENNA_OUT)/raised.txt

# TOP VIEWS
# The top's abstract and timing views for chip integration, from its final
# database in the functional mode (func_on). Each corner is written in a
# session of its own, and the read-back compares every view with the final
# netlist's ports.
TOP_VIEWS = $(call results,triglav_rbn)/final
VIEWS_LOGS = build/own/views
KIT_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef

# The top's configuration has no typical corner, so the partition's typical
# view is named here.
top_views = $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_STAGE=6_final \
  VIEW_MODE=func_on VIEW_SDC=$(CURDIR)/constraints/triglav_rbn.sdc \
  VIEW_TAPS=$(CURDIR)/flow/triglav_rbn/power_sources.toml \
  ADDITIONAL_TYP_LIBS=$(call results,rbn_core)/final/rbn_core_typ.lib
VIEW_RESULTS ?= $(call results,triglav_rbn)
view_inputs = VIEW_NETLIST=$(VIEW_RESULTS)/6_final.v \
  VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_TAPS=flow/triglav_rbn/power_sources.toml \
  VIEW_OUT=$(VIEWS_LOGS) TECH_LEF=$(KIT_LEF)/sg13g2_tech.lef SC_LEF=$(KIT_LEF)/sg13g2_stdcell.lef
check_lef = $(view_inputs) $(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/check_views.tcl
check_lib = $(view_inputs) $(OPENSTA_EXE) -no_init -no_splash -exit scripts/check_views.tcl

.PHONY: views-top views-top-check views-top-bad

views-top:
	@for corner in slow typ fast; do \
	  $(top_views) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done
	@$(MAKE) --no-print-directory views-top-check

views-top-check:
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	VIEW_FILE=$(TOP_VIEWS)/triglav_rbn.lef $(check_lef) > $(VIEWS_LOGS)/triglav_rbn_lef.log 2>&1 || status=1; \
	for corner in slow typ fast; do \
	  VIEW_FILE=$(TOP_VIEWS)/triglav_rbn_$$corner.lib $(check_lib) \
	    > $(VIEWS_LOGS)/triglav_rbn_$$corner.log 2>&1 || status=1; \
	done; \
	grep -H '^PASS \|^FAIL ' $(VIEWS_LOGS)/triglav_rbn_*.log; \
	exit $$status

# Run after views-top. A pin taken out of the abstract, and an input turned
# into an output in a timing view, must each fail the ports check alone.
views-top-bad:
	@mkdir -p $(VIEWS_LOGS)/bad
	awk -f tests/cases/lef_pin_removed.awk $(TOP_VIEWS)/triglav_rbn.lef > $(VIEWS_LOGS)/bad/pin_removed.lef
	! cmp -s $(TOP_VIEWS)/triglav_rbn.lef $(VIEWS_LOGS)/bad/pin_removed.lef
	! VIEW_FILE=$(VIEWS_LOGS)/bad/pin_removed.lef $(check_lef) > $(VIEWS_LOGS)/bad/pin_removed.log 2>&1
	grep '^FAIL' $(VIEWS_LOGS)/bad/pin_removed.log
	test "$$(grep -c '^FAIL' $(VIEWS_LOGS)/bad/pin_removed.log)" = 1
	grep -q '^FAIL ports: .*s_axis_tdata: 63 bits in the view, \[63:0\] in the netlist' $(VIEWS_LOGS)/bad/pin_removed.log
	awk -f tests/cases/lib_direction_flipped.awk $(TOP_VIEWS)/triglav_rbn_slow.lib > $(VIEWS_LOGS)/bad/direction_flipped.lib
	! cmp -s $(TOP_VIEWS)/triglav_rbn_slow.lib $(VIEWS_LOGS)/bad/direction_flipped.lib
	! VIEW_FILE=$(VIEWS_LOGS)/bad/direction_flipped.lib $(check_lib) > $(VIEWS_LOGS)/bad/direction_flipped.log 2>&1
	grep '^FAIL' $(VIEWS_LOGS)/bad/direction_flipped.log
	test "$$(grep -c '^FAIL' $(VIEWS_LOGS)/bad/direction_flipped.log)" = 1
	grep -q '^FAIL ports: .*ijtag_si: output in the view, input in the netlist' $(VIEWS_LOGS)/bad/direction_flipped.log

# PICTURE
# The whole block from the top's GDS, with the supply grid hidden, for the
# README (doc/images/triglav_rbn_gds.png is this picture at 1200 pixels).
.PHONY: picture-gds
PICTURE_GDS = build/own/triglav_rbn_gds.png
PICTURE_SOURCE ?= $(call results,triglav_rbn)/6_final.gds

picture-gds:
	@mkdir -p $(dir $(PICTURE_GDS))
	$(PYTHON_EXE) scripts/gds_picture.py $(PICTURE_SOURCE) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(PICTURE_GDS) 2400

# SIGN-OFF
# Both levels from the committed files to GDS, then the sign-off command on
# each level and our own checks on the final databases. It takes hours and
# runs outside CI. The partition's run goes alongside the checks that read
# only the layouts. The top's run must follow it, since the top's check of
# its levels reads it, and the checks that read sign-off's parasitics and
# power come last, with the flat crossing check's bad case.
FINAL_CORE = $(call results,rbn_core)/6_final.odb
FINAL_TOP = $(call results,triglav_rbn)/6_final.odb
SIGNOFF_JOBS ?= 7

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, as a
# release run does after a change that moves them.
SIGNOFF_FLAGS ?=

# The top's decks run the kit's extra rules flat over the whole die, the
# partition's cells included, unless the partition's run passed DRC and LVS
# on the same GDS. One such process took up to 20 GB on this machine (47 GB),
# so only two run at once then.
TOP_SIGNOFF_JOBS ?= $(if $(filter PASS,$(shell python3 -c 'import json; \
  print(json.load(open("build/signoff/rbn_core/report.json"))["verdict"])' 2>/dev/null)),6,2)

.PHONY: signoff signoff-build signoff-core signoff-top signoff-run signoff-core-run \
  signoff-top-run own-checks layout-checks timing-checks

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-core || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -j 2 -k signoff-core-run layout-checks || status=1; \
	$(MAKE) --no-print-directory signoff-top-run || status=1; \
	$(MAKE) --no-print-directory timing-checks || status=1; \
	$(MAKE) --no-print-directory flat-crossings-bad || status=1; \
	exit $$status

signoff-build: signoff-core signoff-top

signoff-core:
	$(MAKE) place-core
	$(MAKE) -f flow/backend.mk core

signoff-top:
	$(MAKE) place-top
	$(MAKE) -f flow/backend.mk top

signoff-run: signoff-core-run
	$(MAKE) --no-print-directory signoff-top-run

signoff-core-run:
	signoff run signoff/rbn_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-run:
	signoff run signoff/triglav_rbn.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Checks on the layouts alone, after the top is built
final_own = CORE_NETLIST=$(FINAL_CORE) TOP_NETLIST=$(FINAL_TOP) \
  TOP_CHAINS=$(call reports,triglav_rbn)/scan_chains.rpt

layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-flush $(final_own) || status=1; \
	$(MAKE) --no-print-directory power-sim $(final_own) || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory flat-crossings || status=1; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	exit $$status

# Checks on sign-off's parasitics and power
timing-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory ir-levels || status=1; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory timing-checks || status=1; \
	exit $$status

# HAND-OFF
# Files of both levels for chip integration from the final databases, one
# folder per level, with a manifest of sizes and checksums. A
# missing or empty item, or an SDC that does not read back cleanly, fails the
# target.
.PHONY: handoff handoff-bad
HANDOFF_OUT ?= build/handoff
HANDOFF_BAD = build/handoff-bad

handoff: views-top
	$(MAKE) --no-print-directory ir-levels
	HANDOFF_OUT=$(HANDOFF_OUT) IR_POWER=$(IR_POWER) IR_CORE_REPORT=build/signoff/rbn_core/report.json \
	  scripts/handoff.sh

# Run after handoff. With rbn_core's abstract pointed at a missing file, the
# set must fail on that item, and on no other item that passed in the clean
# set.
handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	! HANDOFF_OUT=$(HANDOFF_BAD) HANDOFF_CORE_LEF=$(HANDOFF_BAD)/none/rbn_core.lef \
	  IR_POWER=$(IR_POWER) IR_CORE_REPORT=build/signoff/rbn_core/report.json \
	  scripts/handoff.sh > $(HANDOFF_BAD)/handoff.log 2>&1
	awk -F'\t' 'FNR == NR { if (FNR > 2 && $$4 == "ok") clean[$$1] = 1; next } \
	  FNR > 2 && ($$1 in clean) && $$4 != "ok" { print $$1, $$4 }' \
	  $(HANDOFF_OUT)/manifest.tsv $(HANDOFF_BAD)/manifest.tsv > $(HANDOFF_BAD)/new_failures.txt
	cat $(HANDOFF_BAD)/new_failures.txt
	test "$$(cat $(HANDOFF_BAD)/new_failures.txt)" = "rbn_core/rbn_core.lef missing"
