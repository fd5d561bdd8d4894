# Denim-SCI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
BUILD ?= build/denim_sci
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

export FLOW_BUILD := $(BUILD)
export NUM_CORES
export RTL_FILES

.PRECIOUS: $(BUILD)/%/inputs.sha
.PHONY: all synth floorplan pdn scan gplace gplace-netlist place cts cts-shift groute route eco-final eco-clean eco-vt eco-patch final views check-eco-clean ci-flow ci-flow-checks check-floorplan check-floorplan-bad check-shift-timing check-shift-timing-bad FORCE
all: place

# Input hashes: a stage reruns when the content of its inputs changes. The
# settings are ordered by stage, so each stage hashes them, comments aside,
# up to the heading of the next stage. Each make writes its own temporary
# file: with one name, two makes on the same build raced on it, and one of
# them found the synthesis inputs changed and ran synthesis again (run 16).
$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  { sha256sum $(STAGE_INPUTS_$*); sed -n '1,/^# $(SETTINGS_END_$*)$$/p' flow/config.tcl | grep -v '^ *#' | sha256sum; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

STAGE_INPUTS_synth := $(RTL_FILES) flow/synth.tcl flow/setup.tcl
STAGE_INPUTS_floorplan := flow/floorplan.tcl flow/setup.tcl
STAGE_INPUTS_pdn := flow/pdn.tcl flow/setup.tcl
STAGE_INPUTS_scan := flow/scan.tcl flow/setup.tcl
STAGE_INPUTS_gplace := flow/gplace.tcl flow/setup.tcl constraints/func.sdc
STAGE_INPUTS_place := flow/place.tcl flow/setup.tcl constraints/func.sdc
STAGE_INPUTS_cts := flow/cts.tcl flow/clock_leaves.tcl flow/setup.tcl constraints/func.sdc
STAGE_INPUTS_cts_shift := flow/cts_shift.tcl flow/scan_order.tcl flow/setup.tcl constraints/shift.sdc
STAGE_INPUTS_groute := flow/groute.tcl flow/setup.tcl constraints/func.sdc
STAGE_INPUTS_route := flow/route.tcl flow/setup.tcl
STAGE_INPUTS_eco_final := flow/eco_final.tcl flow/port_clocks.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc
STAGE_INPUTS_eco_clean := flow/eco_clean.tcl flow/setup.tcl
STAGE_INPUTS_eco_vt := flow/eco_vt.tcl flow/vt_swap.tcl flow/setup.tcl constraints/func.sdc
STAGE_INPUTS_eco_patch := flow/eco_patch.tcl flow/port_clocks.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc
STAGE_INPUTS_final := flow/final.tcl flow/gds.py flow/setup.tcl constraints/func.sdc
SETTINGS_END_synth := Floorplan
SETTINGS_END_floorplan := Power grid
SETTINGS_END_pdn := Scan
SETTINGS_END_scan := Placement
SETTINGS_END_gplace := Clock tree
SETTINGS_END_place := Clock tree
SETTINGS_END_cts := Global route
SETTINGS_END_cts_shift := Global route
SETTINGS_END_groute := Detailed route
SETTINGS_END_route := ECO
SETTINGS_END_eco_final := Clean-up route
SETTINGS_END_eco_clean := Threshold swap
SETTINGS_END_eco_vt := Timing patch
SETTINGS_END_eco_patch := Fill
SETTINGS_END_final := end of settings

# Stages
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD)/synth/stat.rpt | tail -2

floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log | grep -E "^floorplan:|ERROR"

pdn: $(BUILD)/pdn/pdn.odb
$(BUILD)/pdn/pdn.odb: $(BUILD)/floorplan/floorplan.odb $(BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log | grep -E "^pdn:|PSM-|ERROR"

scan: $(BUILD)/scan/scan.odb
$(BUILD)/scan/scan.odb: $(BUILD)/pdn/pdn.odb $(BUILD)/scan/inputs.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log | grep -E "^scan:|ERROR"

place: $(BUILD)/place/place.odb
$(BUILD)/place/place.odb: $(BUILD)/scan/scan.odb $(BUILD)/place/inputs.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log | grep -E "^place:|^(wns|tns|worst)|ERROR"

cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/cts.odb: $(BUILD)/place/place.odb $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log | grep -E "^cts:|^(wns|tns|worst)|ERROR"

cts-shift: $(BUILD)/cts_shift/cts_shift.odb
$(BUILD)/cts_shift/cts_shift.odb: $(BUILD)/cts/cts.odb $(BUILD)/cts_shift/inputs.sha
	$(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(BUILD)/cts_shift/cts_shift.log | grep -E "^cts_shift:|^(wns|tns|worst)|ERROR"

groute: $(BUILD)/groute/groute.odb
$(BUILD)/groute/groute.odb: $(BUILD)/cts_shift/cts_shift.odb $(BUILD)/groute/inputs.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/groute/groute.log | grep -E "^groute:|^(wns|tns|worst)|GRT-0096|ERROR"

route: $(BUILD)/route/route.odb
$(BUILD)/route/route.odb: $(BUILD)/groute/groute.odb $(BUILD)/route/inputs.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log | grep -E "^route:|DRT-0199|ERROR"

# Timing repair on the routed database: extraction, slew, setup and hold in
# the functional mode, extraction again and hold in shift, then the whole
# design routed again on the global routes that the database keeps.
# ECO_FINAL_STEPS=route runs the route step alone on the shift step's
# database.
ECO_FINAL_STEPS ?= extract_func func extract_shift shift route
eco-final: $(BUILD)/eco_final/eco_final.odb
$(BUILD)/eco_final/eco_final.odb: $(BUILD)/route/route.odb $(BUILD)/eco_final/inputs.sha
	for step in $(ECO_FINAL_STEPS); do \
	  ECO_FINAL_STEP=$$step $(OPENROAD) flow/eco_final.tcl 2>&1 | tee $(BUILD)/eco_final/$$step.log | grep -E "^eco_final:|^(wns|tns|worst)|DRT-0199|ERROR" || exit 1; \
	done

# The last route's violations routed again on the routed database, every
# other wire kept; with none, the database passes on unchanged. A start
# passes when OpenROAD exits with 0 and has written the database. A start
# that stops on a pin without an access point (DRT-1231) is followed by
# another, which also takes the wires off that pin's net, up to
# ECO_CLEAN_STARTS starts; any other failure ends the target.
ECO_CLEAN_STARTS ?= 6
eco-clean: $(BUILD)/eco_clean/eco_clean.odb
$(BUILD)/eco_clean/eco_clean.odb: $(BUILD)/eco_final/eco_final.odb $(BUILD)/eco_clean/inputs.sha
	rm -f $@ $(BUILD)/eco_clean/start*.log
	for start in $$(seq 1 $(ECO_CLEAN_STARTS)); do \
	  log=$(BUILD)/eco_clean/start$$start.log; \
	  $(OPENROAD) flow/eco_clean.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^eco_clean:|DRT-0199|ERROR|^Error" $$log; \
	  if [ $$status -eq 0 ] && [ -s $@ ]; then exit 0; fi; \
	  rm -f $@; \
	  grep -q "DRT-1231" $$log || { echo "eco_clean: start $$start failed with exit status $$status, log $$log"; exit 1; }; \
	done; \
	echo "eco_clean: no route after $(ECO_CLEAN_STARTS) starts"; exit 1

# Setup repair by threshold swap on the last route: extraction in a session
# of its own, then the swap, which needs no new route
ECO_VT_STEPS ?= extract swap
eco-vt: $(BUILD)/eco_vt/eco_vt.odb
$(BUILD)/eco_vt/eco_vt.odb: $(BUILD)/eco_clean/eco_clean.odb $(BUILD)/eco_vt/inputs.sha
	for step in $(ECO_VT_STEPS); do \
	  ECO_VT_STEP=$$step $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/eco_vt/$$step.log | grep -E "^eco_vt:|^vt_swap:|^(wns|tns|worst)|ERROR" || exit 1; \
	done

# Timing patch on the threshold swap's database: the edits, a route of the
# nets that they touched with every other wire kept, its extraction, repair
# in func and hold repair in shift on that extraction, and a second such
# route. A route start passes when OpenROAD exits with 0 and has written its
# database; one that stops on a pin without an access point (DRT-1231) is
# followed by another, up to ECO_PATCH_STARTS starts.
ECO_PATCH_STARTS ?= 6
eco_patch_step = ECO_PATCH_STEP=$(1) $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(BUILD)/eco_patch/$(1).log | \
  grep -E "^eco_patch:|^(wns|tns|worst)|ERROR"
eco_patch_route = for start in $$(seq 1 $(ECO_PATCH_STARTS)); do \
	  log=$(BUILD)/eco_patch/route_$(1)_start$$start.log; \
	  ECO_PATCH_STEP=route ECO_PATCH_ROUTE=$(1) $(OPENROAD) flow/eco_patch.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^eco_patch:|DRT-0199|ERROR|^Error" $$log; \
	  if [ $$status -eq 0 ] && [ -s $(BUILD)/eco_patch/$(2) ]; then break; fi; \
	  rm -f $(BUILD)/eco_patch/$(2); \
	  grep -q "DRT-1231" $$log || { echo "eco_patch: route $(1) start $$start failed with exit status $$status, log $$log"; exit 1; }; \
	done; \
	test -s $(BUILD)/eco_patch/$(2) || { echo "eco_patch: no route $(1) after $(ECO_PATCH_STARTS) starts"; exit 1; }
eco-patch: $(BUILD)/eco_patch/eco_patch.odb
$(BUILD)/eco_patch/eco_patch.odb: $(BUILD)/eco_vt/eco_vt.odb $(BUILD)/eco_patch/inputs.sha
	rm -f $@ $(BUILD)/eco_patch/routed_edit.odb $(BUILD)/eco_patch/route_*_start*.log
	$(call eco_patch_step,edit)
	$(call eco_patch_route,edit,routed_edit.odb)
	$(call eco_patch_step,extract)
	$(call eco_patch_step,func)
	$(call eco_patch_step,shift)
	$(call eco_patch_route,repair,eco_patch.odb)

# Fill, final database, netlist, DEF and SPEF, then the GDS and the shift
# timing of the final database
final: $(BUILD)/final/final.gds $(BUILD)/final/shift_timing.rpt
$(BUILD)/final/final.odb: $(BUILD)/eco_patch/eco_patch.odb $(BUILD)/final/inputs.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log | grep -E "^final:|^(wns|tns|worst)|ERROR"
$(BUILD)/final/final.gds: $(BUILD)/final/final.odb
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=denim_sci \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="fakeram_.*" \
	  -rd def_file=$(BUILD)/final/final.def -rd out=$@ 2>&1 | tee $(BUILD)/final/gds.log | grep "^gds:"

$(BUILD)/final/shift_timing.rpt: $(BUILD)/final/final.odb flow/shift_timing.tcl constraints/shift.sdc
	SHIFT_STAGE=final SHIFT_REPORT=$@ $(OPENROAD) flow/shift_timing.tcl 2>&1 | tee $(BUILD)/final/shift_timing.log | grep "^shift_timing:"

# Hand-off views: GDS, LEF, netlist, SPEF, an SDC per mode and a Liberty
# model per corner, each in an OpenROAD session of its own. The target reads
# the final database as it stands and runs no flow stage, so that it can be
# pointed at a build folder that holds only the final stage.
FINAL_FILES := $(addprefix $(BUILD)/final/final.,odb v spef gds)
VIEWS := $(BUILD)/views
views:
	@for file in $(FINAL_FILES); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@mkdir -p $(VIEWS)
	for view in slow fast slow_early fast_early func shift abstract; do \
	  VIEW=$$view $(OPENROAD) flow/views.tcl > $(VIEWS)/views_$$view.log 2>&1 || { tail -20 $(VIEWS)/views_$$view.log; exit 1; }; \
	  grep -E "^views:|^abstract_pins:" $(VIEWS)/views_$$view.log || { echo "views: the $$view session wrote nothing"; exit 1; }; \
	done
	for kind in v spef gds; do cp $(BUILD)/final/final.$$kind $(VIEWS)/denim_sci.$$kind; done

# Global placement alone, for the flow checks
gplace: $(BUILD)/gplace/gplace.odb
$(BUILD)/gplace/gplace.odb: $(BUILD)/scan/scan.odb $(BUILD)/gplace/inputs.sha
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(BUILD)/gplace/gplace.log | grep -E "^gplace:|ERROR"

# Netlist of the placed design with its scan chains, for the shift check in CI
gplace-netlist: $(BUILD)/gplace/gplace.v
$(BUILD)/gplace/gplace.v: $(BUILD)/gplace/gplace.odb
	echo "source flow/config.tcl; source flow/setup.tcl; load_stage gplace; write_verilog $@" > $(BUILD)/gplace/netlist.tcl
	$(OPENROAD) $(BUILD)/gplace/netlist.tcl > $(BUILD)/gplace/netlist.log 2>&1 || { tail -5 $(BUILD)/gplace/netlist.log; exit 1; }

# Flow checks through global placement: unconstrained endpoints, constraints
# that match nothing, macro placement, supplies and the floorplan targets
ci-flow: ci-flow-checks

ci-flow-checks: $(BUILD)/gplace/gplace.odb
	for mode in func shift; do \
	  CHECK_STAGE=gplace CHECK_MODE=$$mode $(OPENROAD) flow/ci.tcl 2>&1 | tee $(BUILD)/gplace/ci_$$mode.log | grep "^ci:" || exit 1; \
	done
	CHECK_DESIGN=$(BUILD)/gplace/gplace.odb CHECK_REPORT=$(BUILD)/floorplan/floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/gplace/check_floorplan.log | grep "^check_floorplan:"

# The clean-up stage on a report without violations must pass the database
# on, in one start; on a report whose violations have no boxes it must fail
ECO_CLEAN_CASE := $(BUILD)/eco_clean_case
ECO_CLEAN_CASE_DB ?= $(BUILD)/gplace/gplace.odb
check-eco-clean:
	@test -s $(ECO_CLEAN_CASE_DB) || { echo "check-eco-clean: $(ECO_CLEAN_CASE_DB) is missing"; exit 1; }
	@rm -rf $(ECO_CLEAN_CASE) && mkdir -p $(ECO_CLEAN_CASE)/eco_final
	@cp $(ECO_CLEAN_CASE_DB) $(ECO_CLEAN_CASE)/eco_final/eco_final.odb
	@cp tests/cases/eco_clean/clean.rpt $(ECO_CLEAN_CASE)/eco_final/route_drc.rpt
	$(MAKE) --no-print-directory BUILD=$(ECO_CLEAN_CASE) -o $(ECO_CLEAN_CASE)/eco_final/eco_final.odb \
	  $(ECO_CLEAN_CASE)/eco_clean/eco_clean.odb
	@grep -q "^eco_clean: no violation to route again" $(ECO_CLEAN_CASE)/eco_clean/start1.log || { echo "check-eco-clean: the start read violations"; exit 1; }
	@test ! -e $(ECO_CLEAN_CASE)/eco_clean/start2.log || { echo "check-eco-clean: a second start ran"; exit 1; }
	@echo "check-eco-clean: the database passed on unchanged in one start"
	@cp tests/cases/eco_clean/unread.rpt $(ECO_CLEAN_CASE)/eco_final/route_drc.rpt
	@rm $(ECO_CLEAN_CASE)/eco_clean/eco_clean.odb
	@! $(MAKE) --no-print-directory BUILD=$(ECO_CLEAN_CASE) -o $(ECO_CLEAN_CASE)/eco_final/eco_final.odb \
	  $(ECO_CLEAN_CASE)/eco_clean/eco_clean.odb > $(ECO_CLEAN_CASE)/unread.log 2>&1 || { echo "check-eco-clean: passed a report without boxes"; exit 1; }
	@grep -q "violations in .* but 0 boxes" $(ECO_CLEAN_CASE)/eco_clean/start1.log || { echo "check-eco-clean: the report without boxes failed for another reason"; exit 1; }
	@test ! -e $(ECO_CLEAN_CASE)/eco_clean/eco_clean.odb || { echo "check-eco-clean: a failed start left a database"; exit 1; }
	@echo "check-eco-clean: the stage failed on a report without boxes"

# Shift timing of a stage: every scan flop, behind a clock gate or not, and
# every lockup latch's hop timed for hold with the committed shift SDC
SHIFT_STAGE ?= gplace
check-shift-timing:
	SHIFT_STAGE=$(SHIFT_STAGE) SHIFT_REPORT=$(BUILD)/$(SHIFT_STAGE)/shift_timing.rpt \
	  $(OPENROAD) flow/shift_timing.tcl 2>&1 | tee $(BUILD)/$(SHIFT_STAGE)/shift_timing.log | grep "^shift_timing:"

# The same check must fail on a shift SDC that holds scan_en at the port
SHIFT_BAD := $(BUILD)/shift_bad
check-shift-timing-bad:
	@mkdir -p $(SHIFT_BAD)
	sed -f tests/cases/bad_shift/port_case.sed constraints/shift.sdc > $(SHIFT_BAD)/shift.sdc
	@grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(SHIFT_BAD)/shift.sdc || { echo "check-shift-timing-bad: the edit found no case line"; exit 1; }
	@! SHIFT_STAGE=$(SHIFT_STAGE) SHIFT_SDC=$(SHIFT_BAD)/shift.sdc SHIFT_REPORT=$(SHIFT_BAD)/shift_timing.rpt \
	  $(OPENROAD) flow/shift_timing.tcl 2>&1 | grep "^shift_timing:" | tee $(SHIFT_BAD)/shift_timing.log
	@for fault in "[0-9]* scan flops untimed in shift" "the hop .* is untimed"; do \
	  grep -q "FAIL $$fault" $(SHIFT_BAD)/shift_timing.log || { echo "check-shift-timing-bad: missed '$$fault'"; exit 1; }; \
	done
	@echo "check-shift-timing-bad: the check failed on the port case"

# The floorplan and scan targets on the placed design, as it stands
FLOORPLAN_DESIGN ?= $(BUILD)/place/place.odb
check-floorplan:
	CHECK_DESIGN=$(FLOORPLAN_DESIGN) CHECK_REPORT=$(BUILD)/floorplan/floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep "^check_floorplan:"

# The deliberate-bad floorplan must fail the check, for each fault it plants
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! CHECK_DESIGN=tests/cases/bad_floorplan/bad.def CHECK_REPORT=tests/cases/bad_floorplan/floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep "^check_floorplan:" | tee $(BUILD)/check_floorplan_bad.log
	@for fault in "bank2.u_ram faces R180" "4.00 um pin channel" "cdf_bank0.u_ram stands" "0 soft blockages" \
	    "ref_valid is not on the top edge"; do \
	  grep -q "FAIL.*$$fault" $(BUILD)/check_floorplan_bad.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on every planted fault"

# Bench, model and pictures
BENCH_BUILD := $(BUILD)/bench
BENCH_RUNS := workload partial idle mixed tiles window identity reset_core reset_ring backpressure ties wake
.PHONY: bench model picture layout-picture floorplan-picture ci gplace ci-flow-checks
bench:
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module denim_sci_tb \
	  -Mdir $(BENCH_BUILD) -j $(NUM_CORES) $(RTL_FILES) tb/models/*.v tests/icg_model.v tb/denim_sci_tb.sv \
	  > $(BUILD)/bench.log 2>&1 || { tail -20 $(BUILD)/bench.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_BUILD)/Vdenim_sci_tb +test=$$run +period_ns=0.889 > $$log 2>&1; \
	  status=$$?; \
	  echo "bench: $$run: $$(grep -E '^FIGURE samples|^BENCH' $$log | tr '\n' ' ')"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "bench: $$run failed, exit status $$status, log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: every run passed"

model:
	python3 -m unittest model/test_model.py
	python3 tests/cases/generate.py

picture:
	echo "source flow/config.tcl; source flow/setup.tcl; load_stage place; write_def $(BUILD)/place/place.def" > $(BUILD)/place/def.tcl
	$(OPENROAD) $(BUILD)/place/def.tcl > $(BUILD)/place/def.log 2>&1
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/place/place.def -rd png=$(BUILD)/place/place.png

# Picture of the routed layout, for the run records
layout-picture: $(BUILD)/final/final.gds
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$(BUILD)/final/layout.png

# Placed macros, cells and clock tree cells of the final DEF, without routing
FLOORPLAN_DEF ?= $(BUILD)/final/final.def
FLOORPLAN_PICTURE ?= $(BUILD)/final/floorplan.png
floorplan-picture: $(FLOORPLAN_DEF)
	klayout -zz -r flow/floorplan_picture.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=denim_sci \
	  -rd lefs="$(GDS_LEFS)" -rd def_file=$< -rd png=$(FLOORPLAN_PICTURE) 2>&1 | grep "^floorplan_picture:"

# Whole sign-off: the flow to GDS, then the sign-off command in both modes at
# SS and FF beside the project's own checks on the final views
SIGNOFF_ARGS ?= --record
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: signoff signoff-command signoff-own
signoff: $(BUILD)/final/final.gds $(BUILD)/final/shift_timing.rpt
	$(MAKE) --no-print-directory -j2 signoff-command signoff-own

signoff-command: $(BUILD)/final/final.gds
	signoff run signoff/denim_sci.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -60 $(BUILD)/signoff.log; exit $$status

signoff-own: $(BUILD)/final/final.gds
	$(MAKE) -k --no-print-directory check-own check-floorplan BUILD=$(BUILD) CLOCK_GATING_NETLIST=$(BUILD)/final/final.v \
	  SLVT_DESIGN=$(BUILD)/final/final.odb FLOORPLAN_DESIGN=$(BUILD)/final/final.odb

# The test command
ci:
	bash scripts/ci.sh

include scripts/checks.mk
