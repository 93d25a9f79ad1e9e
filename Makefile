# ----------------------------------------------------------------------------
# Makefile  Ankobra-HAU build, RTL to placed layout and views
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN        ?= hau_port
BUILD_DIR     := build/$(DESIGN)
DESIGN_FLOW   := flow/$(DESIGN)
STAGES        := flow/stages

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS       := L R SL
VT_NAMES      := LVT RVT SLVT

lib_files      = $(foreach vt,$(VT_NAMES), \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

export PLATFORM_DIR
export LIB_SLOW    := $(strip $(call lib_files,SS))
export LIB_FAST    := $(strip $(call lib_files,FF))
export LIB_TYPICAL := $(strip $(call lib_files,TT))
export TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

PACKAGE       := rtl/common/hau_pkg.sv
COMMON_RTL    := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
RTL_hau_port  := $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
RTL_hau       := $(RTL_hau_port) $(sort $(wildcard rtl/top/*.sv))

# The top is synthesized flat, with each cell named by the path of its unit,
# so that the layout picture and reports can group cells by unit
UNIT_NAMES_hau := 1

KEEP_hau_port := hau_rx_capture hau_rx_fifo hau_rx_decode hau_tx_link hau_tx_build hau_tx_fifo hau_tx_launch

# The top reads the partition as a black box timed by its view, and the
# SRAMs by their Liberty
PARTITION_VIEWS     ?= build/hau_port/views
SRAM_LIBS           := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)
BLACKBOXES_hau      := hau_port
MACRO_LIBS_hau      := $(SRAM_LIBS) $(PARTITION_VIEWS)/hau_port_slow.lib

# The top's build folder, bench description and sign-off name, for the
# checks of a finished top: the top's own build by default, an ECO'd top's
# where the ECO's checks name it
TOP_BUILD     ?= build/hau
TOP_JSON      ?= designs/hau.json
SIGNOFF_NAME  ?= $(DESIGN)

export DESIGN
export BUILD_DIR
export RTL_FILES          := $(RTL_$(DESIGN))
export RTL_INCLUDE        := rtl/common
export SYNTH_KEEP_MODULES := $(KEEP_$(DESIGN))
export SYNTH_UNIT_NAMES   := $(or $(UNIT_NAMES_$(DESIGN)),0)
export SYNTH_DONT_USE     :=
export SYNTH_MACRO_LIBS   := $(MACRO_LIBS_$(DESIGN))
export SYNTH_BLACKBOXES   := $(BLACKBOXES_$(DESIGN))
export SDC_FUNC           := constraints/$(DESIGN)_func.sdc
export SDC_SHIFT          := constraints/$(DESIGN)_shift.sdc

SETTINGS      := $(STAGES)/common.tcl $(DESIGN_FLOW)/settings.tcl

.DEFAULT_GOAL := place

include tools/tools.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place views clean_$(DESIGN)

# The top's sign-off reads the partition's typical view. The top itself is
# handed off at the slow and fast corners only, and its settings give no
# typical views of its macros.
VIEW_TYPICAL_hau_port := $(BUILD_DIR)/views/hau_port_typical.lib

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/3_scan.odb
place:     $(BUILD_DIR)/4_place.odb
views:     $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/views/$(DESIGN)_slow.lib \
           $(VIEW_TYPICAL_$(DESIGN)) $(BUILD_DIR)/views/$(DESIGN)_fast.lib

$(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/views:
	mkdir -p $@

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(SYNTH) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAGES)/floorplan.tcl $(SETTINGS) \
                              $(DESIGN_FLOW)/floorplan.tcl $(DESIGN_FLOW)/pins.tcl $(SDC_FUNC)
	$(PNR) $(STAGES)/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAGES)/pdn.tcl $(SETTINGS) $(DESIGN_FLOW)/pdn.tcl
	$(PNR) $(STAGES)/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_pdn.log

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_pdn.odb $(STAGES)/scan_swap.tcl $(SETTINGS)
	$(PNR) $(STAGES)/scan_swap.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_scan.log

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_scan.odb $(STAGES)/place.tcl $(STAGES)/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC)
	$(PNR) $(STAGES)/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_place.log

# Views of the routed block, each corner's timing model in a session of its own
$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/final.odb $(STAGES)/views.tcl $(SETTINGS) | $(BUILD_DIR)/views
	VIEW=lef $(PNR) $(STAGES)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_lef.log

$(BUILD_DIR)/views/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(STAGES)/views.tcl $(SETTINGS) $(SDC_FUNC) | $(BUILD_DIR)/views
	VIEW=$* $(PNR) $(STAGES)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log

clean_$(DESIGN):
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock trees, routing and the final database
# ----------------------------------------------------------------------------

.PHONY: tree cts route finish gds

export FINISH_SOURCE ?= 6_route

PLATFORM_GDS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SCENE_STAGES  := $(STAGES)/scenes.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)

tree:      $(BUILD_DIR)/5_1_tree.odb
cts:       $(BUILD_DIR)/5_cts.odb
route:     $(BUILD_DIR)/6_route.odb
finish:    $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds

$(BUILD_DIR)/5_1_tree.odb: $(BUILD_DIR)/4_place.odb $(STAGES)/cts.tcl $(STAGES)/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC) \
                           $(wildcard $(DESIGN_FLOW)/clock_tree.tcl)
	$(PNR) $(STAGES)/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_tree.log

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_1_tree.odb $(STAGES)/hold.tcl $(SCENE_STAGES)
	$(PNR) $(STAGES)/hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_cts.log

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb $(STAGES)/route.tcl $(SCENE_STAGES)
	$(PNR) $(STAGES)/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_route.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINISH_SOURCE).odb $(STAGES)/finish.tcl $(SCENE_STAGES)
	$(PNR) $(STAGES)/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_finish.log

# Final slack of each mode and corner, one session each
.PHONY: final_timing

FINAL_TIMING_SCENES := func_slow func_fast shift_slow shift_fast

final_timing: $(BUILD_DIR)/reports/7_final_timing.rpt

$(BUILD_DIR)/reports/7_final_timing.rpt: $(foreach scene,$(FINAL_TIMING_SCENES),$(BUILD_DIR)/reports/7_final_timing_$(scene).rpt)
	{ printf '%-12s %12s %12s\n' scene setup_ps hold_ps; cat $^; } | tee $@

$(BUILD_DIR)/reports/7_final_timing_%.rpt: $(BUILD_DIR)/final.odb $(STAGES)/final_timing.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	TIMING_SCENE=$* $(PNR) $(STAGES)/final_timing.tcl > $(BUILD_DIR)/logs/7_final_timing_$*.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD_DIR)/logs/7_final_timing_$*.log; exit 1; }
	grep '^final slack' $(BUILD_DIR)/logs/7_final_timing_$*.log

# The top's macros come in as LEF cells: the partition's are replaced by its
# own GDS, and the SRAMs, which the kit ships without GDS, stay empty
GDS_LEFS_hau  := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef) \
                 $(PARTITION_VIEWS)/hau_port.lef
GDS_FILES_hau := build/hau_port/final.gds
GDS_EMPTY_hau := fake.*

# The layer map and technology LEF come from the platform's KLayout
# technology, whose LEF paths count from the folder of the DEF
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(GDS_LEFS_$(DESIGN)) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt $(GDS_FILES_$(DESIGN))
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_$(DESIGN))' \
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(PLATFORM_GDS) $(GDS_FILES_$(DESIGN))" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/8_gds.log

# ----------------------------------------------------------------------------
# Hold estimates against routed slack, for the flow's hold margins
# ----------------------------------------------------------------------------

# The tree's netlist is repaired at HOLD_ESTIMATE_MARGIN and routed with no
# further repair, in a folder of its own (doc/floorplan.rst, section 10)
.PHONY: hold_estimate

HOLD_ESTIMATE_MARGIN ?= 0

hold_estimate: $(BUILD_DIR)/5_1_tree.odb $(STAGES)/hold_estimate.tcl scripts/hold_margin.py $(SCENE_STAGES)
	HOLD_ESTIMATE_MARGIN=$(HOLD_ESTIMATE_MARGIN) $(PNR) $(STAGES)/hold_estimate.tcl > $(BUILD_DIR)/logs/hold_estimate.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/logs/hold_estimate.log; exit 1; }
	python3 scripts/hold_margin.py $(BUILD_DIR)/hold_estimate --margin $(HOLD_ESTIMATE_MARGIN) \
	  | tee $(BUILD_DIR)/reports/hold_estimate.rpt

# ----------------------------------------------------------------------------
# Supply bumps of the top
# ----------------------------------------------------------------------------

# flow/hau/bumps.toml is generated from the top's power grid and committed,
# since sign-off reads it; the bumps follow the die, so it is written again
# when the outline changes.
.PHONY: bumps

BUMP_FILE     := flow/hau/bumps.toml
BUMP_GRID     := build/hau/3_pdn.odb

bumps: flow/hau/bumps.tcl
	test -f $(BUMP_GRID) || { echo "bumps: $(BUMP_GRID) is missing, run make DESIGN=hau pdn"; exit 1; }
	mkdir -p build/hau/logs
	printf '%s\n' 'source flow/stages/common.tcl' 'read_db $(BUMP_GRID)' \
	  'set bump_file $(BUMP_FILE)' 'source flow/hau/bumps.tcl' > build/hau/bumps_driver.tcl
	DESIGN=hau BUILD_DIR=build/hau $(PNR) build/hau/bumps_driver.tcl 2>&1 | tee build/hau/logs/bumps.log

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_bad

CHECK_CASE    := tests/cases/check_floorplan

check_floorplan: $(BUILD_DIR)/4_place.odb scripts/check_floorplan.tcl scripts/netlist_cells.tcl
	CHECK_DEF=$(BUILD_DIR)/4_place.def CHECK_SETTINGS=$(DESIGN_FLOW)/settings.tcl CHECK_SDC=$(SDC_FUNC) \
	  CHECK_LIMITS=signoff/$(DESIGN).limits.toml CHECK_UTIL_BASIS=$(UTIL_BASIS_$(DESIGN)) \
	  CHECK_NETLIST=$(BUILD_DIR)/1_synth.v \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_floorplan.rpt

# A placed design that breaks each rule: the check must fail, and on each
CHECK_RULES   := utilization keep_outs pin_sides macro_orientation scan_chains routing_layers

check_floorplan_bad: scripts/check_floorplan.tcl $(wildcard $(CHECK_CASE)/*)
	mkdir -p build/check_floorplan_bad
	CHECK_DEF=$(CHECK_CASE)/bad.def CHECK_SETTINGS=$(CHECK_CASE)/settings.tcl CHECK_SDC=$(CHECK_CASE)/bad.sdc \
	  CHECK_LIMITS=signoff/hau_port.limits.toml \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/check_floorplan_bad/check_floorplan.rpt 2>&1; \
	  test $$? -eq 1
	grep -E "^(PASS|FAIL|CHECK)" build/check_floorplan_bad/check_floorplan.rpt
	for rule in $(CHECK_RULES); do \
	  grep -q "^FAIL  $$rule:" build/check_floorplan_bad/check_floorplan.rpt || { echo "$$rule did not fail"; exit 1; }; \
	done
	CHECK_DEF=$(CHECK_CASE)/bad.def CHECK_SETTINGS=$(CHECK_CASE)/settings.tcl CHECK_SDC=$(CHECK_CASE)/bad.sdc \
	  CHECK_LIMITS=signoff/hau_port.limits.toml CHECK_UTIL_BASIS=synthesized CHECK_NETLIST=$(CHECK_CASE)/bad_synth.v \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/check_floorplan_bad/synthesized.rpt 2>&1; \
	  test $$? -eq 1
	grep -E "^FAIL  utilization:" build/check_floorplan_bad/synthesized.rpt
	grep -q "^FAIL  utilization: .* by synthesized cells" build/check_floorplan_bad/synthesized.rpt

# ----------------------------------------------------------------------------
# Placed design check: constraints, macros, supplies
# ----------------------------------------------------------------------------

.PHONY: check_place

check_place: $(BUILD_DIR)/4_place.odb $(STAGES)/check_place.tcl
	$(PNR) $(STAGES)/check_place.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_place.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci_parallel ci_function_hau_port ci_function_hau ci_layout ci_flow ci_early

SIGNOFF_JOBS  ?= 8

# The function checks of both levels, the partition's layout checks and the bench with assertions are independent,
# so they run side by side: 4 jobs for each sign-off run beside the flow's
# 4 threads.
CI_JOBS       ?= 4

# Each part runs with its log apart and leaves a mark when it passes, so
# that the end of the output names the parts that failed and shows their
# last lines
CI_PARTS := ci_function_hau_port ci_function_hau ci_layout bench_assert
CI_MARKS := build/ci_parts

ci:
	rm -rf $(CI_MARKS)
	mkdir -p $(CI_MARKS)
	$(MAKE) -j5 ci_parallel
	@failed=""; for part in $(CI_PARTS); do test -f $(CI_MARKS)/$$part.passed || failed="$$failed $$part"; done; \
	  for part in $$failed; do echo "---- last lines of $$part"; tail -n 40 $(CI_MARKS)/$$part.log; done; \
	  if [ -n "$$failed" ]; then echo "CI FAIL, parts that failed:$$failed"; exit 1; fi; echo "CI PASS"

ci_parallel: $(addprefix ci_part_,$(CI_PARTS))

ci_part_%:
	$(MAKE) $* > $(CI_MARKS)/$*.log 2>&1 && touch $(CI_MARKS)/$*.passed; cat $(CI_MARKS)/$*.log

ci_function_hau_port:
	signoff run signoff/hau_port.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_hau_port_function

ci_function_hau:
	signoff run signoff/hau.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_hau_function

ci_layout:
	$(MAKE) ci_flow
	$(MAKE) ci_early

ci_flow:
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port place
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port check_place
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port equiv
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port check_floorplan
	$(MAKE) check_floorplan_bad
	$(MAKE) check_place_bad
	$(MAKE) utilization_bad
	$(MAKE) cell_classes_bad
	$(MAKE) hold_causes_bad
	$(MAKE) setup_causes_bad
	$(MAKE) clock_gating_bad
	$(MAKE) power_groups_bad
	$(MAKE) boundary_arrival_bad
	$(MAKE) view_table_bad

ci_early:
	signoff run signoff/hau_port.toml --early build/hau_port/4_place.def -j $(CI_JOBS) --out build/signoff/ci_hau_port_early
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port views
	$(MAKE) DESIGN=hau BUILD_DIR=build/hau synth
	signoff run signoff/hau.toml --early build/hau/1_synth.v -j $(CI_JOBS) --out build/signoff/ci_hau_early

# The placed partition read with an SDC that misspells a port and leaves the
# RX inputs open: the check must fail on both. The first pass leaves the
# timer's warnings in a log that the second pass reads.
.PHONY: check_place_bad

check_place_bad: build/hau_port/4_place.odb $(STAGES)/check_place.tcl tests/cases/check_place/bad_func.sdc
	mkdir -p build/check_place_bad/logs build/check_place_bad/second
	CHECK_SDC=tests/cases/check_place/bad_func.sdc CHECK_LOGS=build/check_place_bad/second \
	  $(PNR) $(STAGES)/check_place.tcl > build/check_place_bad/logs/first.log 2>&1; test $$? -eq 1
	CHECK_SDC=tests/cases/check_place/bad_func.sdc CHECK_LOGS=build/check_place_bad/logs \
	  $(PNR) $(STAGES)/check_place.tcl > build/check_place_bad/second/second.log 2>&1; test $$? -eq 1
	grep -E "^(FAIL|CHECK)" build/check_place_bad/second/second.log | sed -n 1,20p
	grep -q "^FAIL  constrained:" build/check_place_bad/second/second.log
	grep -q "^FAIL  sdc:" build/check_place_bad/second/second.log

# ----------------------------------------------------------------------------
# Own checks: scan shift, reset, SLVT share, utilization, clocks and timing
# ----------------------------------------------------------------------------

include tools/sim.mk

.PHONY: scan_sim scan_sim_bad reset_sim reset_sim_bad bench_assert slvt slvt_bad utilization utilization_bad
.PHONY: clock_report clock_report_bad flat_timing flat_timing_bad

REPORTS       := $(BUILD_DIR)/reports
KIT_MODELS    := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_CELLS     := build/sim/asap7_cells.v
SRAM_MODELS   := $(sort $(wildcard sim/macros/*.sv))

$(SIM_CELLS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ $(KIT_MODELS)

# Scan shift, on the final netlists, since the chains are walked again by
# clock leaf once the tree is built

SCAN_NETLIST           ?= $(BUILD_DIR)/final.v
SCAN_DIR               := $(BUILD_DIR)/scan
PARTITION_NETLIST      ?= build/hau_port/final.v
SCAN_TEST_CLOCKS_hau_port := test_clk clk_core
SCAN_TEST_CLOCKS_hau   := test_clk
SCAN_PARTITION_hau     := hau_port=$(SCAN_DIR)/hau_port/chains.txt
SCAN_MODELS_hau        := $(PARTITION_NETLIST) $(SRAM_MODELS)

#   $(call scan_trace,NETLIST,TOP,SETTINGS,OUT_DIR,TEST_CLOCKS,BLOCK_CHAINS)
scan_trace = SCAN_NETLIST=$(1) SCAN_TOP=$(2) SCAN_SETTINGS=$(3) SCAN_OUT_DIR=$(4) \
             SCAN_TEST_CLOCKS="$(5)" SCAN_BLOCK_CHAINS="$(6)" $(OPENROAD) scripts/scan_chains.tcl

# At the top the partition's chains are traced first, because each of its
# instances carries sixteen of the top's chains. A broken chain still runs in
# simulation, so that the shift shows it too.
scan_sim: $(SIM_CELLS) scripts/scan_chains.tcl tests/scan_sim/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR) $(REPORTS)
	rm -f $(SCAN_DIR)/*.svh $(SCAN_DIR)/chains.txt
	$(if $(SCAN_PARTITION_$(DESIGN)), \
	  $(call scan_trace,$(PARTITION_NETLIST),hau_port,flow/hau_port/settings.tcl,$(SCAN_DIR)/hau_port,$(SCAN_TEST_CLOCKS_hau_port),) \
	    > $(SCAN_DIR)/hau_port.log 2>&1 || { tail -5 $(SCAN_DIR)/hau_port.log; exit 1; })
	printf '%s\n' $(SIM_CELLS) $(SCAN_MODELS_$(DESIGN)) $(SCAN_NETLIST) tests/scan_sim/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call scan_trace,$(SCAN_NETLIST),$(DESIGN),$(DESIGN_FLOW)/settings.tcl,$(SCAN_DIR),$(SCAN_TEST_CLOCKS_$(DESIGN)),$(SCAN_PARTITION_$(DESIGN))) \
	  > $(SCAN_DIR)/chains.log 2>&1; trace=$$?; \
	$(call sim_run,$(SCAN_DIR)/files.f,$(SCAN_DIR),scan_shift_tb) > $(SCAN_DIR)/sim.log 2>&1; shifted=$$?; \
	{ grep -E '^(FAIL|SCAN|scan_chains:)' $(SCAN_DIR)/chains.log; cat $(SCAN_DIR)/chains.txt; \
	  grep -E '^ +[0-9]+ +[0-9-]|^ +chain|SCAN SHIFT|ERROR' $(SCAN_DIR)/sim.log; } | tee $(REPORTS)/scan_sim.rpt; \
	test $$trace -eq 0 && test $$shifted -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# Two chains, one with a flop whose scan enable is tied low and one with a
# link cut: the trace must fail on the cut, and the shift on both chains.
SCAN_CASE     := tests/cases/scan_sim
SCAN_BAD_DIR  := build/scan_sim_bad

scan_sim_bad: $(SIM_CELLS) scripts/scan_chains.tcl tests/scan_sim/scan_shift_tb.sv $(wildcard $(SCAN_CASE)/*)
	mkdir -p $(SCAN_BAD_DIR)
	rm -f $(SCAN_BAD_DIR)/*.svh
	printf '%s\n' $(SIM_CELLS) $(SCAN_CASE)/broken_chains.v tests/scan_sim/scan_shift_tb.sv > $(SCAN_BAD_DIR)/files.f
	$(call scan_trace,$(SCAN_CASE)/broken_chains.v,scan_case,$(SCAN_CASE)/settings.tcl,$(SCAN_BAD_DIR),test_clk,) \
	  > $(SCAN_BAD_DIR)/chains.log 2>&1; test $$? -eq 1
	$(call sim_run,$(SCAN_BAD_DIR)/files.f,$(SCAN_BAD_DIR),scan_shift_tb) > $(SCAN_BAD_DIR)/sim.log 2>&1; test $$? -ne 0
	grep -E '^(FAIL|SCAN)' $(SCAN_BAD_DIR)/chains.log
	grep -E '^ +[0-9]+ +[0-9-]|^ +chain|SCAN SHIFT' $(SCAN_BAD_DIR)/sim.log
	grep -q 'FAIL  scan_chains: chain 1 breaks' $(SCAN_BAD_DIR)/chains.log
	awk '$$1 ~ /^[01]$$/ && NF == 6 && $$5 > 0 { bad++ } END { exit bad != 2 }' $(SCAN_BAD_DIR)/sim.log

# Four-state reset

RESET_DIR     ?= build/reset_sim
RESET_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_JSON)'))['files']))")

$(RESET_DIR)/files.f: $(TOP_JSON) $(SIM_CELLS)
	mkdir -p $(@D)
	printf '%s\n' $(RESET_FILES) $(SRAM_MODELS) $(SIM_CELLS) tests/reset_x/hau_reset_tb.sv > $@

reset_sim: $(RESET_DIR)/files.f tests/reset_x/hau_reset_tb.sv
	mkdir -p $(TOP_BUILD)/reports
	$(call sim_run,$(RESET_DIR)/files.f,tests/reset_x,hau_reset_tb) > $(RESET_DIR)/sim.log 2>&1; status=$$?; \
	sed -n '/^reset check/,$$p' $(RESET_DIR)/sim.log | tee $(TOP_BUILD)/reports/reset_sim.rpt; \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(RESET_DIR)/sim.log

# The sign-off bench runs without assertions. This build turns them on and
# runs every run of the sign-off bench, so that the RTL's assertions on the
# append queue, the crossbar's staging and delivery's notice order are
# checked in each. BENCH_RTL replaces the RTL list, for a copy under test.
BENCH_DIR     ?= build/bench_assert
BENCH_JSON    ?= designs/hau.json
BENCH_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['bench']['files']))")
BENCH_RUNS     = $(shell python3 -c "import json; print(' '.join(p[1:] for p in json.load(open('$(BENCH_JSON)'))['bench']['plusargs']))")
BENCH_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['files']))")

$(BENCH_DIR)/obj/bench: $(BENCH_JSON) $(SIM_CELLS) $(BENCH_RTL) $(SRAM_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(SRAM_MODELS) $(SIM_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module hau_tb --Mdir $(BENCH_DIR)/obj -o bench -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1

bench_assert: $(BENCH_DIR)/obj/bench
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run#test=}.log; \
	  $(BENCH_DIR)/obj/bench +$$run +period_ns=0.941 > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: exit $$code"; grep -m3 -E 'Assertion failed|%Error|ERROR|BENCH' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# The check started before reset has acted, and an engine input left unknown
# after it: each run must fail, and show eng_cmd_ready unknown.
reset_sim_bad: $(RESET_DIR)/files.f tests/reset_x/hau_reset_tb.sv
	for plusarg in +check_before_reset +x_input=eng_cmd_valid; do \
	  name=$${plusarg#+}; name=$${name%%=*}; \
	  $(call sim_run,$(RESET_DIR)/files.f,tests/reset_x,hau_reset_tb,$$plusarg) > $(RESET_DIR)/bad_$$name.log 2>&1; \
	  test $$? -ne 0 || { echo "$$plusarg passed"; exit 1; }; \
	  grep -E '^reset check|FAIL' $(RESET_DIR)/bad_$$name.log; \
	  awk '$$1 == "eng_cmd_ready" { exit !($$2 > 0) }' $(RESET_DIR)/bad_$$name.log || { echo "$$plusarg left eng_cmd_ready known"; exit 1; }; \
	done

# SLVT share and utilization

# The SLVT share is read on each level's final DEF, the signed-off layout,
# with each partition instance counted from the partition's final DEF.
# Utilization keeps the stage at which each level's outline was sized
# (doc/floorplan.rst, section 9): the partition's placed cells and taps, and
# the top's synthesized cells over its core.
SLVT_LIMIT    ?= 35
SLVT_DEF      ?= $(BUILD_DIR)/final.def
PARTITION_SLVT_DEF ?= build/hau_port/final.def
SLVT_BLOCKS_hau := --block hau_port=$(PARTITION_SLVT_DEF)
CHECK_DEF     ?= $(BUILD_DIR)/4_place.def

slvt: scripts/slvt_share.tcl
	mkdir -p $(REPORTS)
	tclsh scripts/slvt_share.tcl --limit $(SLVT_LIMIT) $(SLVT_BLOCKS_$(DESIGN)) $(SLVT_DEF) | tee $(REPORTS)/slvt.rpt

slvt_bad: scripts/slvt_share.tcl tests/cases/slvt/slvt_heavy.def
	tclsh scripts/slvt_share.tcl --limit $(SLVT_LIMIT) tests/cases/slvt/slvt_heavy.def; test $$? -eq 1

# Each level is judged by its own definition of utilization (doc/floorplan.rst)
UTIL_BASIS_hau_port := placed
UTIL_BASIS_hau      := synthesized
UTIL_CASE           := tests/cases/utilization

utilization: scripts/utilization.tcl
	mkdir -p $(REPORTS)
	UTIL_DEF=$(CHECK_DEF) UTIL_SETTINGS=$(DESIGN_FLOW)/settings.tcl UTIL_BASIS=$(UTIL_BASIS_$(DESIGN)) \
	  UTIL_NETLIST=$(BUILD_DIR)/1_synth.v \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | grep -v '^\[INFO' | tee $(REPORTS)/utilization.rpt

# A placed case at three quarters of its core, and the same case judged by
# a netlist of one flop and one inverter: both must fail on the figure
utilization_bad: scripts/utilization.tcl $(wildcard $(UTIL_CASE)/*)
	mkdir -p build/utilization_bad
	UTIL_DEF=$(UTIL_CASE)/packed.def UTIL_SETTINGS=$(UTIL_CASE)/settings.tcl UTIL_BASIS=placed \
	  $(OPENROAD) scripts/utilization.tcl > build/utilization_bad/placed.log 2>&1; test $$? -eq 1
	UTIL_DEF=$(UTIL_CASE)/packed.def UTIL_SETTINGS=$(UTIL_CASE)/settings.tcl UTIL_BASIS=synthesized \
	  UTIL_NETLIST=$(UTIL_CASE)/packed.v \
	  $(OPENROAD) scripts/utilization.tcl > build/utilization_bad/synthesized.log 2>&1; test $$? -eq 1
	grep -hv '^\[INFO' build/utilization_bad/placed.log build/utilization_bad/synthesized.log
	grep -q '^FAIL  utilization: 7[0-9.]*% .* by placed cells' build/utilization_bad/placed.log
	grep -q '^FAIL  utilization: 1[0-9.]*% .* by synthesized cells' build/utilization_bad/synthesized.log

# Clock tree, lane groups and flat timing

# The partition is read from the router's database after the tree, or from
# CLOCK_DEF. The top is read flat: its netlist and each partition instance's
# netlist, each with its own parasitics.
CLOCK_DB                ?= $(BUILD_DIR)/5_cts.odb
CLOCK_DEF               ?=
CLOCK_SPEF              ?=
FINAL_NETLIST           ?= $(TOP_BUILD)/final.v
FINAL_SPEF              ?= $(TOP_BUILD)/final.spef
PARTITION_FINAL_NETLIST ?= build/hau_port/final.v
PARTITION_SPEF          ?= build/hau_port/final.spef
PARTITION_INSTANCES     := u_port0 u_port1 u_port2 u_port3

TIMING_INPUT_hau_port = $(if $(CLOCK_DEF),TIMING_DEF=$(CLOCK_DEF),TIMING_DB=$(CLOCK_DB)) TIMING_SPEF=$(CLOCK_SPEF)
TIMING_INPUT_hau      = TIMING_NETLIST=$(FINAL_NETLIST) TIMING_TOP=hau TIMING_SPEF=$(FINAL_SPEF) \
                        TIMING_BLOCK_NETLIST=$(PARTITION_FINAL_NETLIST) TIMING_BLOCK_SPEF=$(PARTITION_SPEF) \
                        TIMING_BLOCK_INSTANCES="$(PARTITION_INSTANCES)"
TIMING_NOISE          := '^\[INFO|^read .* generated-by|^generated-by'

#   $(call timing_run,SCRIPT,CORNER,LOG,VARIABLES)
timing_run = TIMING_CORNER=$(2) TIMING_SETTINGS=$(DESIGN_FLOW)/settings.tcl TIMING_SDC=$(SDC_FUNC) $(4) \
             $(PNR) $(1) > $(3) 2>&1

# Limits are judged at the slow corner. Both corners fill the hand-off table
# of RX capture slack and TX pin spread.
clock_report: scripts/clock_report.tcl scripts/timing_load.tcl scripts/lane_table.tcl
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/lane_rows_slow.txt $(REPORTS)/lane_rows_fast.txt
	status=0; \
	for corner in slow fast; do \
	  $(call timing_run,scripts/clock_report.tcl,$$corner,$(REPORTS)/clock_$$corner.log, \
	    $(TIMING_INPUT_$(DESIGN)) TIMING_ROWS=$(REPORTS)/lane_rows_$$corner.txt) || status=1; \
	  grep -Ev $(TIMING_NOISE) $(REPORTS)/clock_$$corner.log | tee $(REPORTS)/clock_$$corner.rpt; \
	done; \
	tclsh scripts/lane_table.tcl $(REPORTS)/lane_rows_slow.txt $(REPORTS)/lane_rows_fast.txt \
	  | tee $(REPORTS)/lane_groups.rpt || status=1; \
	exit $$status

# The placed partition has no clock tree yet: its rx_clk insertion and
# clk_core skew must fail.
CLOCK_BAD_DIR := build/clock_report_bad

clock_report_bad: scripts/clock_report.tcl scripts/timing_load.tcl build/hau_port/4_place.def
	mkdir -p $(CLOCK_BAD_DIR)
	TIMING_CORNER=slow TIMING_SETTINGS=flow/hau_port/settings.tcl TIMING_SDC=constraints/hau_port_func.sdc \
	  TIMING_DEF=build/hau_port/4_place.def TIMING_TREE_BUILT=0 \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/clock.log 2>&1; test $$? -eq 1
	grep -E '^(PASS|FAIL|CLOCK)' $(CLOCK_BAD_DIR)/clock.log
	grep -q '^FAIL  rx_clk_insertion:' $(CLOCK_BAD_DIR)/clock.log
	grep -q '^FAIL  clk_core_skew:' $(CLOCK_BAD_DIR)/clock.log

flat_timing: scripts/flat_timing.tcl scripts/timing_load.tcl
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner TIMING_SETTINGS=flow/hau/settings.tcl TIMING_SDC=constraints/hau_func.sdc \
	    $(TIMING_INPUT_hau) $(PNR) scripts/flat_timing.tcl > $(TOP_BUILD)/reports/flat_$$corner.log 2>&1 || status=1; \
	  grep -Ev $(TIMING_NOISE) $(TOP_BUILD)/reports/flat_$$corner.log > $(TOP_BUILD)/reports/flat_$$corner.rpt; \
	  sed -n '/^clock  /,/^$$/p;/^FLAT TIMING\|^FAIL/p' $(TOP_BUILD)/reports/flat_$$corner.rpt; \
	done; \
	exit $$status

# A partition instance whose path from the top's flop misses a 60 ps clock:
# the flat read must join both netlists and fail on setup.
FLAT_CASE     := tests/cases/flat_timing
FLAT_BAD_DIR  := build/flat_timing_bad

flat_timing_bad: scripts/flat_timing.tcl scripts/timing_load.tcl $(wildcard $(FLAT_CASE)/*)
	mkdir -p $(FLAT_BAD_DIR)
	TIMING_CORNER=slow TIMING_SETTINGS=$(FLAT_CASE)/settings.tcl TIMING_SDC=$(FLAT_CASE)/flat.sdc \
	  TIMING_NETLIST=$(FLAT_CASE)/top.v TIMING_TOP=flat_case TIMING_SPEF=$(FLAT_CASE)/top.spef \
	  TIMING_BLOCK_NETLIST=$(FLAT_CASE)/block.v TIMING_BLOCK_MASTER=flat_block TIMING_BLOCK_INSTANCES=u_block0 \
	  TIMING_BLOCK_SPEF=$(FLAT_CASE)/block.spef \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/flat.log 2>&1; test $$? -eq 1
	sed -n '/^clock  /,/^$$/p;/^FLAT TIMING/p' $(FLAT_BAD_DIR)/flat.log
	grep -Eq '^clk +setup +-[0-9.]+ .* u_block0/u_capture/D' $(FLAT_BAD_DIR)/flat.log

# The top's earliest arrival at the partitions' top-facing inputs, read
# flat at FF in both modes, against the minimum input budget that the
# partition's constraints count on. Scan inputs have no hold relation in
# the functional mode.
.PHONY: boundary_arrival boundary_arrival_bad

ARRIVAL_BUDGET     := $(shell sed -n 's/^set top_min_input *//p' constraints/hau_port_func.sdc)
ARRIVAL_PINS_func  := lreq_* wdp_req_ready wdp_data_valid wdp_data[* core_rst
ARRIVAL_PINS_shift := $(ARRIVAL_PINS_func) scan_in*

boundary_arrival: scripts/boundary_arrival.tcl scripts/timing_load.tcl
	mkdir -p $(TOP_BUILD)/reports
	test -n "$(ARRIVAL_BUDGET)" || { echo "no minimum input budget in constraints/hau_port_func.sdc"; exit 1; }
	status=0; \
	for mode in func shift; do \
	  pins="$(ARRIVAL_PINS_func)"; \
	  if [ $$mode = shift ]; then pins="$(ARRIVAL_PINS_shift)"; fi; \
	  TIMING_CORNER=fast TIMING_SETTINGS=flow/hau/settings.tcl TIMING_SDC=constraints/hau_$$mode.sdc \
	    $(TIMING_INPUT_hau) ARRIVAL_BUDGET=$(ARRIVAL_BUDGET) ARRIVAL_PINS="$$pins" \
	    $(PNR) scripts/boundary_arrival.tcl > $(TOP_BUILD)/reports/boundary_$$mode.log 2>&1 || status=1; \
	  grep -Ev $(TIMING_NOISE) $(TOP_BUILD)/reports/boundary_$$mode.log | tee $(TOP_BUILD)/reports/boundary_$$mode.rpt; \
	done; \
	exit $$status

# The flat case's block input against a budget of 1 ns, which no arrival
# in it reaches: the check must fail on it
boundary_arrival_bad: scripts/boundary_arrival.tcl scripts/timing_load.tcl $(wildcard $(FLAT_CASE)/*)
	mkdir -p build/boundary_arrival_bad
	TIMING_CORNER=fast TIMING_SETTINGS=$(FLAT_CASE)/settings.tcl TIMING_SDC=$(FLAT_CASE)/flat.sdc \
	  TIMING_NETLIST=$(FLAT_CASE)/top.v TIMING_TOP=flat_case TIMING_SPEF=$(FLAT_CASE)/top.spef \
	  TIMING_BLOCK_NETLIST=$(FLAT_CASE)/block.v TIMING_BLOCK_MASTER=flat_block TIMING_BLOCK_INSTANCES=u_block0 \
	  TIMING_BLOCK_SPEF=$(FLAT_CASE)/block.spef ARRIVAL_PINS=data_in ARRIVAL_BUDGET=1000 \
	  $(PNR) scripts/boundary_arrival.tcl > build/boundary_arrival_bad/arrival.log 2>&1; test $$? -eq 1
	grep -E '^(u_block0|FAIL|BOUNDARY)' build/boundary_arrival_bad/arrival.log
	grep -q '^FAIL  boundary_arrival:' build/boundary_arrival_bad/arrival.log

# Accuracy of the partition's views: the top's boundary paths timed with
# the partitions as their Liberty cells and read flat, in each mode at each
# corner, one session each

.PHONY: view_accuracy view_accuracy_rows view_accuracy_bad view_table_bad

# A view may read at most the top's routed hold margin more slack than the
# flat read, so that a path repaired to that margin still holds flat
VIEW_DIR     ?= build/handoff_work/view_accuracy
VIEW_BOUND   ?= $(shell sed -n 's/^set ROUTED_HOLD_MARGIN *//p' flow/hau/settings.tcl)
VIEW_CASES   := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach side,view flat,$(mode)_$(corner)_$(side))))
VIEW_INPUT_view = TIMING_NETLIST=$(FINAL_NETLIST) TIMING_TOP=hau TIMING_SPEF=$(FINAL_SPEF)
VIEW_INPUT_flat = $(TIMING_INPUT_hau)
view_word       = $(word $(1),$(subst _, ,$(2)))

view_accuracy:
	$(MAKE) -j4 view_accuracy_rows
	mkdir -p $(HANDOFF_DIR)/hau
	tclsh scripts/view_table.tcl $(VIEW_BOUND) $(addprefix $(VIEW_DIR)/,$(addsuffix .rows,$(VIEW_CASES))) \
	  | tee $(HANDOFF_DIR)/hau/view_accuracy.rpt

view_accuracy_rows: $(addprefix $(VIEW_DIR)/,$(addsuffix .rows,$(VIEW_CASES)))

$(VIEW_DIR)/%.rows: scripts/view_accuracy.tcl scripts/timing_load.tcl FORCE
	mkdir -p $(@D)
	rm -f $@
	TIMING_CORNER=$(call view_word,2,$*) TIMING_SETTINGS=flow/hau/settings.tcl \
	  TIMING_SDC=$(HANDOFF_DIR)/hau/hau_$(call view_word,1,$*)_$(call view_word,2,$*).sdc VIEW_SIDE=$(call view_word,3,$*) \
	  VIEW_MODE=$(call view_word,1,$*) VIEW_ROWS=$@.part VIEW_INSTANCES="$(PARTITION_INSTANCES)" \
	  $(VIEW_INPUT_$(call view_word,3,$*)) $(PNR) scripts/view_accuracy.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEW_DIR)/$*.log; exit 1; }
	grep -q '^VIEW ACCURACY ROWS' $(VIEW_DIR)/$*.log
	mv $@.part $@

# The fast corner timed with the partition's slow view, as a view written
# with both corners loaded would give it: the table must find the view
# optimistic on hold out of the partitions
VIEW_BAD_DIR := build/view_accuracy_bad

view_accuracy_bad: scripts/view_accuracy.tcl scripts/view_table.tcl
	test -s $(VIEW_DIR)/func_fast_flat.rows || { echo "make view_accuracy first"; exit 1; }
	mkdir -p $(VIEW_BAD_DIR)/views
	cp $(PARTITION_VIEWS)/hau_port.lef $(VIEW_BAD_DIR)/views/
	cp $(PARTITION_VIEWS)/hau_port_slow.lib $(VIEW_BAD_DIR)/views/hau_port_fast.lib
	PARTITION_VIEWS=$(VIEW_BAD_DIR)/views $(MAKE) VIEW_DIR=$(VIEW_BAD_DIR) $(VIEW_BAD_DIR)/func_fast_view.rows
	tclsh scripts/view_table.tcl $(VIEW_BOUND) $(VIEW_BAD_DIR)/func_fast_view.rows $(VIEW_DIR)/func_fast_flat.rows \
	  > $(VIEW_BAD_DIR)/table.rpt; test $$? -eq 1
	grep '^FAIL' $(VIEW_BAD_DIR)/table.rpt
	grep -q '^FAIL  view_table: func fast u_port[0-3] out hold: .* optimistic' $(VIEW_BAD_DIR)/table.rpt

# The rows of that run for one partition instance, kept as a case: the
# table alone must fail on them
view_table_bad: scripts/view_table.tcl $(wildcard tests/cases/view_accuracy/*.rows)
	mkdir -p build/view_table_bad
	tclsh scripts/view_table.tcl $(VIEW_BOUND) tests/cases/view_accuracy/func_fast_view.rows \
	  tests/cases/view_accuracy/func_fast_flat.rows > build/view_table_bad/table.rpt; test $$? -eq 1
	grep '^FAIL' build/view_table_bad/table.rpt
	grep -q '^FAIL  view_table: func fast u_port0 out hold: .* optimistic' build/view_table_bad/table.rpt

FORCE:

# ----------------------------------------------------------------------------
# Synthesis of the top by unit, for the report only
# ----------------------------------------------------------------------------

.PHONY: synth_units

# The flow synthesizes the top flat. This run keeps each unit as a module so
# that its cells can be counted, and its netlist is not used further.
UNITS_DIR     ?= build/hau_units
UNITS_hau     := hau_cmd_split hau_line_alloc hau_line_track hau_slot_table hau_slot_pick hau_issue \
                 hau_wdata_pull hau_resp_xbar hau_deliver hau_regs hau_clock_reset hau_chain

synth_units:
	$(MAKE) DESIGN=hau BUILD_DIR=$(UNITS_DIR) KEEP_hau="$(UNITS_hau)" synth

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

.PHONY: cell_classes cell_classes_bad

CLASS_INPUT   ?= $(BUILD_DIR)/final.odb
CLASS_CASE    := tests/cases/cell_classes

cell_classes: scripts/cell_classes.tcl
	mkdir -p $(REPORTS)
	CLASS_INPUT=$(CLASS_INPUT) CLASS_SETTINGS=$(DESIGN_FLOW)/settings.tcl \
	  $(PNR) scripts/cell_classes.tcl 2>&1 | grep -Ev '^\[INFO|generated-by' | tee $(REPORTS)/cell_classes.rpt

# A placed case with a buffer that no step of the flow names: the strict
# reading must fail on it and list it
cell_classes_bad: scripts/cell_classes.tcl $(wildcard $(CLASS_CASE)/*)
	mkdir -p build/cell_classes_bad
	CLASS_INPUT=$(CLASS_CASE)/spare.def CLASS_STRICT=1 \
	  $(PNR) scripts/cell_classes.tcl > build/cell_classes_bad/classes.log 2>&1; test $$? -eq 1
	grep -Ev '^\[INFO|generated-by' build/cell_classes_bad/classes.log
	grep -q '^FAIL  cell_classes: 1 of 8 standard cells fit no class' build/cell_classes_bad/classes.log
	grep -q '^unclassified: spare_buffer BUFx2_ASAP7_75t_R' build/cell_classes_bad/classes.log

# ----------------------------------------------------------------------------
# Hold repair by cause
# ----------------------------------------------------------------------------

.PHONY: hold_causes hold_causes_bad

# Each mode is timed in a session of its own at FF, on the final database
# and the sign-off's extracted parasitics. HOLD_CHECK=0 gives the report
# without judging the hold buffers' share of the standard cells.
HOLD_DB        ?= $(BUILD_DIR)/final.odb
HOLD_SPEF      ?= build/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
HOLD_SHARE_MAX ?= 5
HOLD_CHECK     ?= 1
HOLD_WORK      ?= $(BUILD_DIR)/hold_causes
HOLD_CASE      := tests/cases/hold_causes

#   $(call hold_rows,MODE,SETTINGS,SDC,INPUT,SPEF,WORK)
hold_rows = TIMING_CORNER=fast TIMING_SETTINGS=$(2) TIMING_SDC=$(3) $(4) TIMING_SPEF=$(strip $(5)) \
            HOLD_MODE=$(1) HOLD_ROWS=$(6)/$(1).rows $(PNR) -threads 4 scripts/hold_causes.tcl > $(6)/$(1).log 2>&1 \
            || { grep -E '^(FAIL|Error|\[ERROR)' $(6)/$(1).log; exit 1; }; grep '^hold_causes' $(6)/$(1).log

hold_causes: scripts/hold_causes.tcl scripts/hold_table.tcl scripts/timing_load.tcl
	mkdir -p $(HOLD_WORK) $(REPORTS)
	rm -f $(HOLD_WORK)/*.rows
	$(call hold_rows,func,$(DESIGN_FLOW)/settings.tcl,$(SDC_FUNC),TIMING_DB=$(HOLD_DB),$(HOLD_SPEF),$(HOLD_WORK))
	$(call hold_rows,shift,$(DESIGN_FLOW)/settings.tcl,$(SDC_SHIFT),TIMING_DB=$(HOLD_DB),$(HOLD_SPEF),$(HOLD_WORK))
	tclsh scripts/hold_table.tcl $(DESIGN) $(HOLD_SHARE_MAX) $(HOLD_CHECK) $(REPORTS)/hold_causes_loads.txt \
	  "$(HOLD_DB) and $(HOLD_SPEF)" $(HOLD_WORK)/func.rows $(HOLD_WORK)/shift.rows | tee $(REPORTS)/hold_causes.rpt

# Two flops behind four hold buffers, one of which drives nothing: the
# report must fail on the share and on the buffer that pads no path
hold_causes_bad: scripts/hold_causes.tcl scripts/hold_table.tcl $(wildcard $(HOLD_CASE)/*)
	mkdir -p build/hold_causes_bad
	$(call hold_rows,func,$(HOLD_CASE)/settings.tcl,$(HOLD_CASE)/func.sdc,TIMING_DEF=$(HOLD_CASE)/held.def, \
	  $(HOLD_CASE)/held.spef,build/hold_causes_bad)
	$(call hold_rows,shift,$(HOLD_CASE)/settings.tcl,$(HOLD_CASE)/shift.sdc,TIMING_DEF=$(HOLD_CASE)/held.def, \
	  $(HOLD_CASE)/held.spef,build/hold_causes_bad)
	tclsh scripts/hold_table.tcl hau_port 5 1 build/hold_causes_bad/loads.txt $(HOLD_CASE)/held.def \
	  build/hold_causes_bad/func.rows build/hold_causes_bad/shift.rows > build/hold_causes_bad/table.rpt; test $$? -eq 1
	cat build/hold_causes_bad/table.rpt
	grep -q '^FAIL  hold_share: 57.1% of 7 standard cells' build/hold_causes_bad/table.rpt
	grep -q '^FAIL  hold_causes: hold4 pads no timed path' build/hold_causes_bad/table.rpt

# ----------------------------------------------------------------------------
# Setup repair by cause
# ----------------------------------------------------------------------------

.PHONY: setup_causes setup_causes_bad

# Functional mode at SS on the final database and the sign-off's extracted
# parasitics; sizing is judged against the synthesized netlist
SETUP_DB      ?= $(BUILD_DIR)/final.odb
SETUP_SPEF    ?= build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
SETUP_SYNTH   ?= $(BUILD_DIR)/1_synth.v
SETUP_FANOUT  ?= 16

setup_causes: scripts/setup_causes.tcl scripts/timing_load.tcl
	mkdir -p $(REPORTS)
	TIMING_CORNER=slow TIMING_SETTINGS=$(DESIGN_FLOW)/settings.tcl TIMING_SDC=$(SDC_FUNC) TIMING_DB=$(SETUP_DB) \
	  TIMING_SPEF=$(SETUP_SPEF) SETUP_SYNTH=$(SETUP_SYNTH) SETUP_FANOUT=$(SETUP_FANOUT) \
	  $(PNR) -threads 4 scripts/setup_causes.tcl 2>&1 | grep -Ev $(TIMING_NOISE) | tee $(REPORTS)/setup_causes.rpt

# A gate sized since synthesis and a repair buffer that nothing drives:
# the report must fail on the buffer and still find the sized gate
SETUP_CASE    := tests/cases/setup_causes

setup_causes_bad: scripts/setup_causes.tcl scripts/timing_load.tcl $(wildcard $(SETUP_CASE)/*)
	mkdir -p build/setup_causes_bad
	TIMING_CORNER=slow TIMING_SETTINGS=$(SETUP_CASE)/settings.tcl TIMING_SDC=$(SETUP_CASE)/func.sdc \
	  TIMING_DEF=$(SETUP_CASE)/rebuffered.def TIMING_SPEF=$(SETUP_CASE)/rebuffered.spef SETUP_SYNTH=$(SETUP_CASE)/synth.v \
	  $(PNR) scripts/setup_causes.tcl > build/setup_causes_bad/setup.log 2>&1; test $$? -eq 1
	grep -Ev $(TIMING_NOISE) build/setup_causes_bad/setup.log
	grep -q '^gate sizing: 1 of 3 synthesized gates changed drive' build/setup_causes_bad/setup.log
	grep -q '^FAIL  setup_causes: rebuffer4 has no driver' build/setup_causes_bad/setup.log

# ----------------------------------------------------------------------------
# Clock gating by unit
# ----------------------------------------------------------------------------

.PHONY: clock_gating clock_gating_bad

YOSYS           ?= yosys
GATING_NETLIST  ?= $(BUILD_DIR)/1_synth.v
GATING_ACTIVITY ?= build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl
GATING_UNGATED  ?= $(DESIGN_FLOW)/ungated.txt
GATING_DIR       = $(BUILD_DIR)/clock_gating
GATING_LIBS     := $(LIB_TYPICAL) $(SRAM_LIBS)
GATING_CASE     := tests/cases/clock_gating
GATING_SCRIPTS  := scripts/enable_registers.tcl scripts/bit_mux_map.v scripts/clock_gating.py

#   $(call enable_registers,TOP,RTL,BLACKBOXES,JSON)
enable_registers = ENABLE_TOP=$(1) ENABLE_RTL="$(2)" ENABLE_BLACKBOXES="$(3)" ENABLE_INCLUDE=$(RTL_INCLUDE) \
                   ENABLE_LIBS="$(GATING_LIBS)" ENABLE_JSON=$(4) \
                   $(YOSYS) -q -l $(4:.json=.log) -c scripts/enable_registers.tcl

#   $(call clock_gating_run,LEVEL,NETLIST,JSON,ACTIVITY,UNGATED)
clock_gating_run = python3 scripts/clock_gating.py --level $(1) --netlist $(2) --registers $(3) \
                   --activity $(4) --ungated $(5)

# Registers that hold under an enable come from the RTL, and the gate on
# each flop's clock from the synthesized netlist
clock_gating: $(GATING_SCRIPTS)
	mkdir -p $(GATING_DIR) $(REPORTS)
	$(call enable_registers,$(DESIGN),$(RTL_FILES),$(BLACKBOXES_$(DESIGN)),$(GATING_DIR)/registers.json)
	$(call clock_gating_run,$(DESIGN),$(GATING_NETLIST),$(GATING_DIR)/registers.json,$(GATING_ACTIVITY),$(GATING_UNGATED)) \
	  | tee $(REPORTS)/clock_gating.rpt

# An 8-bit counter under an enable beside a gated register, with an empty
# list: the check must fail on the counter alone
clock_gating_bad: $(GATING_SCRIPTS) $(wildcard $(GATING_CASE)/*)
	mkdir -p build/clock_gating_bad
	$(call enable_registers,gating_case,rtl/common/hau_clock_gate.sv $(GATING_CASE)/gating_case.sv,,build/clock_gating_bad/registers.json)
	$(call clock_gating_run,gating_case,$(GATING_CASE)/gating_case.v,build/clock_gating_bad/registers.json, \
	  $(GATING_CASE)/activity.tcl,$(GATING_CASE)/ungated.txt) > build/clock_gating_bad/clock_gating.rpt; test $$? -eq 1
	cat build/clock_gating_bad/clock_gating.rpt
	grep -q '^flops 16, behind a clock gate 8 ' build/clock_gating_bad/clock_gating.rpt
	grep -q '^FAIL  clock_gating: count (8 bits) holds under enable ' build/clock_gating_bad/clock_gating.rpt
	test $$(grep -c '^FAIL  clock_gating: .* holds under' build/clock_gating_bad/clock_gating.rpt) -eq 1

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

.PHONY: power_groups power_groups_bad

POWER_INPUT     ?= $(BUILD_DIR)/final.odb
POWER_TABLE     ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
POWER_REPORT    ?= build/signoff/$(SIGNOFF_NAME)/report.json
POWER_PARTITION_REPORT ?= build/signoff/hau_port/report.json
OWN_POWER_MAX_hau := 14.5
OWN_POWER_MAX   ?= $(OWN_POWER_MAX_$(DESIGN))
POWER_CASE      := tests/cases/power_groups

#   $(call power_groups_run,INPUT,TABLE,REPORT,LIMITS,OWN_MAX,VARIABLES)
power_groups_run = POWER_INPUT=$(strip $(1)) POWER_TABLE=$(strip $(2)) POWER_REPORT=$(strip $(3)) \
                   POWER_LIMITS=$(strip $(4)) POWER_OWN_MAX=$(strip $(5)) $(6) \
                   $(PNR) scripts/power_groups.tcl 2>&1 | grep -Ev '^\[INFO|generated-by'

# The sign-off's own power table, with the partitions at their own level's
# figure and the SRAMs' IR figure added as the sign-off adds them
power_groups: scripts/power_groups.tcl scripts/cell_class_rules.tcl
	mkdir -p $(REPORTS)
	$(call power_groups_run,$(POWER_INPUT),$(POWER_TABLE),$(POWER_REPORT),signoff/$(SIGNOFF_NAME).limits.toml,$(OWN_POWER_MAX), \
	  POWER_SETTINGS=$(DESIGN_FLOW)/settings.tcl POWER_PARTITIONS="$(BLACKBOXES_$(DESIGN))" \
	  POWER_PARTITION_REPORT=$(POWER_PARTITION_REPORT)) | tee $(REPORTS)/power_groups.rpt

# A placed case whose table adds to more than its report's power_mw, and
# whose own power is over its bound: both checks must fail
power_groups_bad: scripts/power_groups.tcl scripts/cell_class_rules.tcl $(wildcard $(POWER_CASE)/*)
	mkdir -p build/power_groups_bad
	$(call power_groups_run,$(POWER_CASE)/block.def,$(POWER_CASE)/instances.tsv,$(POWER_CASE)/report.json, \
	  $(POWER_CASE)/limits.toml,0.1,) > build/power_groups_bad/power_groups.rpt; test $$? -eq 1
	cat build/power_groups_bad/power_groups.rpt
	grep -q '^FAIL  power_sum: groups add to 0.250 mW, sign-off power_mw 0.200 mW' build/power_groups_bad/power_groups.rpt
	grep -q '^FAIL  own_power: own power 0.250 mW (at most 0.1 mW)' build/power_groups_bad/power_groups.rpt

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

.PHONY: picture pictures

PICTURE_STAGE        ?= 4_place
PICTURE_RUN_hau_port ?= commit $(shell git rev-parse --short HEAD)
PICTURE_RUN_hau      ?= commit $(shell git rev-parse --short HEAD)
PICTURE_DEF_hau_port ?= build/hau_port/4_place.def
PICTURE_DEF_hau      ?= build/hau/4_place.def
PICTURE_WORK         := build/pictures

# Picture of one level from a DEF: design, DEF, width in pixels, title, PNG.
# The viewer writes full color, and a palette of 64 colors keeps each
# file a fifth of that size.
layout_picture = mkdir -p $(PICTURE_WORK) && \
	DESIGN=$(1) PICTURE_DEF=$(2) PICTURE_WIDTH=$(3) PICTURE_TITLE="$(4)" \
	PICTURE_PNG=$(PICTURE_WORK)/$(notdir $(5)) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) scripts/layout_picture.tcl && \
	magick $(PICTURE_WORK)/$(notdir $(5)) -colors 64 PNG8:$(5)

picture: $(BUILD_DIR)/$(PICTURE_STAGE).def scripts/layout_picture.tcl
	$(call layout_picture,$(DESIGN),$<,1600,$(DESIGN)  $(PICTURE_STAGE) of $(PICTURE_RUN_$(DESIGN)),$(BUILD_DIR)/reports/$(DESIGN)_$(PICTURE_STAGE).png)

# Pictures in the documents, from each level's placement
pictures: doc/images/hau_port_placed.png doc/images/hau_placed.png doc/images/hau_small.png doc/images/hau_congestion.png

doc/images/hau_port_placed.png: $(PICTURE_DEF_hau_port) scripts/layout_picture.tcl
	$(call layout_picture,hau_port,$<,1600,hau_port  placement of $(PICTURE_RUN_hau_port),$@)

doc/images/hau_placed.png: $(PICTURE_DEF_hau) scripts/layout_picture.tcl
	$(call layout_picture,hau,$<,2000,hau  placement of $(PICTURE_RUN_hau),$@)

doc/images/hau_small.png: $(PICTURE_DEF_hau) scripts/layout_picture.tcl
	$(call layout_picture,hau,$<,760,hau  placement of $(PICTURE_RUN_hau),$@)

# Global-route congestion of the top's placed and clocked cells, by region:
# around the tag macros and the slot table, in the staging band and in the
# north band. The open router routes the DEF again, so two layouts compare
# alike; the flow's own overflow and fullest gcells are in its route log.
.PHONY: congestion_map

CONGESTION_DEF ?= $(TOP_BUILD)/5_cts.def

congestion_map: $(TOP_BUILD)/reports/congestion.rpt

$(TOP_BUILD)/reports/congestion.rpt $(TOP_BUILD)/reports/congestion.png &: $(CONGESTION_DEF) scripts/congestion_map.tcl
	mkdir -p $(TOP_BUILD)/reports
	CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_CSV=$(TOP_BUILD)/reports/congestion.csv \
	  CONGESTION_PNG=$(TOP_BUILD)/reports/congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/congestion_map.tcl 2>&1 | grep -Ev '^\[(INFO|WARNING)' | tee $(TOP_BUILD)/reports/congestion.rpt

doc/images/hau_congestion.png: $(TOP_BUILD)/reports/congestion.png
	magick $< -resize 1200x -colors 48 PNG8:$@

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# Sign-off of every level, from a clean checkout
# ----------------------------------------------------------------------------

# The partition's own run stays under build/signoff/hau_port, where the
# top's check of its levels finds it. Once the partition's views exist, its
# sign-off run and the top's layout go side by side, and the own checks run
# beside the top's sign-off. SIGNOFF_FLAGS passes --record or --release to
# both runs. Run with make -k to see every miss.
.PHONY: signoff signoff_levels signoff_hau_port_layout signoff_hau_port signoff_hau_layout signoff_hau own_checks \
        recovery_checks signoff_hau_port_run signoff_hau_run

SIGNOFF_FLAGS ?=

# Every check of the finished top
TOP_MAKE       = $(MAKE) DESIGN=hau BUILD_DIR=build/hau

signoff:
	$(MAKE) -j3 --output-sync=line signoff_levels

signoff_levels: signoff_hau_port signoff_hau own_checks recovery_checks

signoff_hau_port_layout:
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port gds views

# Each level's sign-off run keeps its exit status, so that the recovery
# checks, which read the run's parasitics and power, still run on a level
# whose verdict is open or failed. The level's target then fails on that
# status.
SIGNOFF_STATUS = build/signoff_$(1).status

signoff_hau_port_run: signoff_hau_port_layout
	mkdir -p build
	signoff run signoff/hau_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(call SIGNOFF_STATUS,hau_port)

signoff_hau_port signoff_hau: signoff_%: signoff_%_run
	@status=$$(cat $(call SIGNOFF_STATUS,$*)); test "$$status" = 0 || { echo "sign-off run of $* exited $$status"; exit 1; }

signoff_hau_layout: signoff_hau_port_layout
	$(TOP_MAKE) gds

signoff_hau_run: signoff_hau_port_run signoff_hau_layout
	signoff run signoff/hau.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(call SIGNOFF_STATUS,hau)

own_checks: signoff_hau_layout
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port scan_sim slvt utilization check_floorplan clock_report cell_classes
	$(TOP_MAKE) scan_sim slvt utilization check_floorplan clock_report cell_classes
	$(MAKE) reset_sim
	$(MAKE) flat_timing
	$(MAKE) boundary_arrival

# The release 1.1 targets, on the sign-off's own parasitics and workload
# power, so after both levels' sign-off runs
recovery_checks: signoff_hau_run
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port clock_gating hold_causes power_groups
	$(TOP_MAKE) clock_gating hold_causes power_groups

# ----------------------------------------------------------------------------
# Hand-off SDC, slack comparison, latency table and manifest
# ----------------------------------------------------------------------------

.PHONY: handoff_constraints handoff_sdc sta_compare sta_compare_bad

STA              ?= sta -no_init -no_splash -threads 4 -exit
HANDOFF_DIR      := build/handoff
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := slow fast
HANDOFF_NETLIST  ?= $(BUILD_DIR)/final.v
HANDOFF_SPEF     ?= $(BUILD_DIR)/final.spef
HANDOFF_LEVEL     = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_WORK     ?= build/handoff_work/$(DESIGN)
FLOW_SCENES      ?= $(BUILD_DIR)/reports/7_final_timing.rpt
SIGNOFF_REPORT   ?= build/signoff/$(SIGNOFF_NAME)/report.json
COMPARE_TOLERANCE ?= 1.0

# Liberty that the hand-off timing reads besides the kit's
COMPARE_MACROS_hau_slow := $(SRAM_LIBS) $(PARTITION_VIEWS)/hau_port_slow.lib
COMPARE_MACROS_hau_fast := $(SRAM_LIBS) $(PARTITION_VIEWS)/hau_port_fast.lib
compare_libs     = $(if $(filter fast,$(1)),$(LIB_FAST),$(LIB_SLOW)) $(COMPARE_MACROS_$(DESIGN)_$(1))

# Both levels, each checked against its source constraints
handoff_constraints:
	$(MAKE) -j4 DESIGN=hau_port BUILD_DIR=build/hau_port final_timing
	$(TOP_MAKE) -j4 final_timing
	$(MAKE) -j4 DESIGN=hau_port BUILD_DIR=build/hau_port handoff_sdc
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port sta_compare
	$(TOP_MAKE) -j4 handoff_sdc
	$(TOP_MAKE) sta_compare

# One file per mode and corner, since the port offsets are clock arrivals.
# Each run also keeps the slacks of the source constraints beside its log.
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LEVEL)/$(DESIGN)_$(mode)_$(corner).sdc))

handoff_sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF_LEVEL)/$(DESIGN)_%.sdc: scripts/handoff_sdc.tcl scripts/slack_figures.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	mkdir -p $(HANDOFF_LEVEL) $(HANDOFF_WORK)
	HANDOFF_DESIGN=$(DESIGN) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=constraints/$(DESIGN)_$(call view_word,1,$*).sdc HANDOFF_MODE=$(call view_word,1,$*) \
	  HANDOFF_CORNER=$(call view_word,2,$*) HANDOFF_SETTINGS=$(DESIGN_FLOW)/settings.tcl HANDOFF_OUT=$@ \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/$(DESIGN)_$*.slack \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(DESIGN)_$*.sdc.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/$(DESIGN)_$*.sdc.log; exit 1; }
	grep '^handoff_sdc:' $(HANDOFF_WORK)/$(DESIGN)_$*.sdc.log

#   $(call sta_compare_run,MODE,CORNER,SDC,REFERENCE,LOG,LIBERTY)
sta_compare_run = COMPARE_DESIGN=$(DESIGN) COMPARE_MODE=$(1) COMPARE_CORNER=$(2) \
                  COMPARE_LIBS="$(6)" COMPARE_NETLIST=$(HANDOFF_NETLIST) \
                  COMPARE_SPEF=$(HANDOFF_SPEF) COMPARE_SDC=$(3) COMPARE_REFERENCE=$(4) \
                  COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_FLOW_REPORT=$(FLOW_SCENES) \
                  COMPARE_SIGNOFF=$(SIGNOFF_REPORT) $(STA) scripts/sta_compare.tcl > $(5) 2>&1

# The hand-off SDC alone, read by the timer with the hand-off netlist and
# parasitics, must give the slacks of the source constraints
sta_compare: scripts/sta_compare.tcl scripts/slack_figures.tcl
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$(DESIGN)_$${mode}_$$corner; \
	    libs="$(call compare_libs,slow)"; \
	    test $$corner = fast && libs="$(call compare_libs,fast)"; \
	    $(call sta_compare_run,$$mode,$$corner,$(HANDOFF_LEVEL)/$$name.sdc,$(HANDOFF_WORK)/$$name.slack, \
	      $(HANDOFF_WORK)/$$name.compare.log,$$libs) || status=1; \
	    grep -E '^(FAIL|Error|ENDS|STA COMPARE)' $(HANDOFF_WORK)/$$name.compare.log; \
	  done; \
	done; \
	{ grep -h -m1 '^level' $(HANDOFF_WORK)/*.compare.log | sed -n 1p; grep -h '^ROW' $(HANDOFF_WORK)/*.compare.log | cut -c5-; grep -h '^ENDS' $(HANDOFF_WORK)/*.compare.log | cut -c6-; } \
	  | tee $(HANDOFF_WORK)/sta_compare.rpt; \
	exit $$status

# The partition's constraints with the port offsets left out, as a writer
# that drops the reference registers would give them: the comparison must
# fail on the hold slack from the inputs
COMPARE_CASE  := tests/cases/handoff_compare
COMPARE_BAD   ?= build/sta_compare_bad
COMPARE_WORK  ?= build/handoff_work/hau_port

sta_compare_bad: scripts/sta_compare.tcl $(COMPARE_CASE)/hau_port_func_slow.sdc
	mkdir -p $(COMPARE_BAD)
	test -s $(COMPARE_WORK)/hau_port_func_slow.slack || { echo "make DESIGN=hau_port handoff_sdc first"; exit 1; }
	COMPARE_DESIGN=hau_port COMPARE_MODE=func COMPARE_CORNER=slow COMPARE_LIBS="$(LIB_SLOW)" \
	  COMPARE_NETLIST=build/hau_port/final.v COMPARE_SPEF=build/hau_port/final.spef \
	  COMPARE_SDC=$(COMPARE_CASE)/hau_port_func_slow.sdc COMPARE_REFERENCE=$(COMPARE_WORK)/hau_port_func_slow.slack \
	  COMPARE_FLOW_REPORT=build/hau_port/reports/7_final_timing.rpt \
	  $(STA) scripts/sta_compare.tcl > $(COMPARE_BAD)/compare.log 2>&1; test $$? -eq 1
	grep -E '^(ROW|ENDS|FAIL|STA COMPARE)' $(COMPARE_BAD)/compare.log
	grep -q '^FAIL  sta_compare: hold_from_inputs differs' $(COMPARE_BAD)/compare.log

# ----------------------------------------------------------------------------
# Latency and throughput from the testbench
# ----------------------------------------------------------------------------

.PHONY: latency_table latency_table_bad

# The bench runs that print figures, with the sign-off bench's period
LATENCY_DIR   ?= build/latency
LATENCY_RUNS  := latency workload
LATENCY_ARGS_latency  := +test=latency
LATENCY_ARGS_workload := +test=workload
BENCH_PERIOD   = +period_ns=$(shell python3 -c "import json; print(json.load(open('designs/hau.json'))['clocks'][0]['period_ns'])")

# The bench is the one that make bench_assert builds, assertions on
latency_table: $(BENCH_DIR)/obj/bench scripts/latency_table.tcl
	mkdir -p $(LATENCY_DIR)
	$(foreach run,$(LATENCY_RUNS), \
	  $(BENCH_DIR)/obj/bench $(LATENCY_ARGS_$(run)) $(BENCH_PERIOD) > $(LATENCY_DIR)/$(run).log 2>&1; \
	  echo "$(run): exit $$?, $$(grep -c '^FIGURE' $(LATENCY_DIR)/$(run).log) figures";)
	mkdir -p $(HANDOFF_DIR)/hau
	tclsh scripts/latency_table.tcl $(foreach run,$(LATENCY_RUNS),"$(LATENCY_ARGS_$(run))=$(LATENCY_DIR)/$(run).log") \
	  | tee $(HANDOFF_DIR)/hau/latency.rpt

# A latency run whose worst figure is not the greatest of its lines, and a
# workload run that failed: the table must refuse both
latency_table_bad: scripts/latency_table.tcl $(wildcard tests/cases/handoff_latency/*)
	mkdir -p $(LATENCY_DIR)
	tclsh scripts/latency_table.tcl "+test=latency=tests/cases/handoff_latency/latency_mismatch.log" \
	  > $(LATENCY_DIR)/bad_mismatch.rpt 2>&1; test $$? -eq 1
	tclsh scripts/latency_table.tcl "+test=workload=tests/cases/handoff_latency/workload_failed.log" \
	  > $(LATENCY_DIR)/bad_failed.rpt 2>&1; test $$? -eq 1
	grep -h '^FAIL' $(LATENCY_DIR)/bad_mismatch.rpt $(LATENCY_DIR)/bad_failed.rpt
	grep -q '^FAIL  latency_table: .*rx_to_engine_cycles' $(LATENCY_DIR)/bad_mismatch.rpt
	grep -q '^FAIL  latency_table: .*BENCH PASS' $(LATENCY_DIR)/bad_failed.rpt

# ----------------------------------------------------------------------------
# Manifest of the hand-off folder
# ----------------------------------------------------------------------------

.PHONY: handoff_manifest handoff_manifest_bad

HANDOFF_RUN   ?=
HANDOFF_SDCS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS  = final.gds final.v final.spef $(1).lef $(1)_slow.lib $(1)_fast.lib final_timing.rpt sta_compare.rpt
HANDOFF_FILES := $(addprefix hau_port/,$(call HANDOFF_VIEWS,hau_port) hau_port_typical.lib $(call HANDOFF_SDCS,hau_port)) \
                 $(addprefix hau/,$(call HANDOFF_VIEWS,hau) $(call HANDOFF_SDCS,hau) lane_groups.rpt latency.rpt view_accuracy.rpt)

# Each file with its level, size and hash, the run that made the layouts
# and the commit of the checkout
handoff_manifest: scripts/handoff_manifest.tcl
	test -n "$(HANDOFF_RUN)" || { echo "HANDOFF_RUN must name the layout runs, as in runs/runs.rst"; exit 1; }
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR) "$(HANDOFF_RUN)" \
	  $$(git rev-parse HEAD) $(HANDOFF_FILES)
	cat $(HANDOFF_DIR)/manifest.txt

# A folder that lacks every listed file: the writer must fail and name them
MANIFEST_CASE := tests/cases/handoff_manifest
MANIFEST_BAD  ?= build/handoff_manifest_bad

handoff_manifest_bad: scripts/handoff_manifest.tcl $(MANIFEST_CASE)/files.txt
	mkdir -p $(MANIFEST_BAD)
	tclsh scripts/handoff_manifest.tcl $(MANIFEST_BAD)/manifest.txt $(MANIFEST_CASE) case \
	  $$(git rev-parse HEAD) $$(cat $(MANIFEST_CASE)/files.txt) > $(MANIFEST_BAD)/manifest.log 2>&1; test $$? -eq 1
	cat $(MANIFEST_BAD)/manifest.log
	test ! -e $(MANIFEST_BAD)/manifest.txt
	test $$(grep -c '^FAIL  handoff_manifest: .* is missing' $(MANIFEST_BAD)/manifest.log) -eq $$(wc -l < $(MANIFEST_CASE)/files.txt)

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

.PHONY: handoff


# Views, netlists and parasitics of both levels, the flow's final slacks,
# the stand-alone SDC of each mode and corner with its comparison, the
# views' accuracy, the top's lane-group table of all four ports, the bench's
# latency table and the manifest. HANDOFF_RUN names the layout run.
handoff:
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port gds views
	$(TOP_MAKE) gds views
	for level in hau_port:build/hau_port hau:build/hau; do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  mkdir -p $(HANDOFF_DIR)/$$name; \
	  cp $$dir/final.gds $$dir/final.v $$dir/final.spef $(HANDOFF_DIR)/$$name/; \
	  cp $$dir/views/$$name.lef $$dir/views/$${name}_*.lib $(HANDOFF_DIR)/$$name/; \
	done
	$(MAKE) handoff_constraints
	for level in hau_port:build/hau_port hau:build/hau; do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  cp build/handoff_work/$$name/sta_compare.rpt $(HANDOFF_DIR)/$$name/; \
	  cp $$dir/reports/7_final_timing.rpt $(HANDOFF_DIR)/$$name/final_timing.rpt; \
	done
	$(TOP_MAKE) view_accuracy
	$(TOP_MAKE) clock_report
	cp build/hau/reports/lane_groups.rpt $(HANDOFF_DIR)/hau/
	$(TOP_MAKE) latency_table
	$(MAKE) handoff_manifest

# ----------------------------------------------------------------------------
# Functional ECO of the routed top
# ----------------------------------------------------------------------------

# The ECO stage stays for the next ECO. It last ran for release 1.2, the
# park point ECO, at commit 63f97e4; since release 1.3 took that change
# into the base design, eco/ holds no patch and there is no ECO design
# description or sign-off configuration. A new ECO brings its RTL and
# testbench patches in eco/, its design description designs/hau_eco.json
# naming the patched copy, and signoff/hau_eco.toml with its frozen table
# and goals (doc/release.rst, section 2).
#
# The frozen RTL and testbench are copied under build/ and patched there, so
# that make still rebuilds the released top from rtl/ and tb/
.PHONY: eco_copy eco_bench

ECO_DIR       := build/hau_eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_JSON      := designs/hau_eco.json

eco_copy: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_hau) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Every run of the ECO's bench with assertions on, on the patched copy
eco_bench: eco_copy
	$(MAKE) bench_assert BENCH_JSON=$(ECO_JSON) BENCH_DIR=$(ECO_DIR)/bench_assert

# The patched copy is synthesized like the frozen top, in the ECO's own
# build folder, and every make call there names the patched RTL
.PHONY: eco eco_synth eco_layout

ECO_RTL        = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_JSON)'))['files']))")
ECO_MAKE       = $(MAKE) DESIGN=hau BUILD_DIR=$(ECO_DIR) RTL_hau="$(ECO_RTL)" FINISH_SOURCE=6_eco
ECO_START     ?= build/hau/6_route.odb
ECO_LEFS      := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef) \
                 $(PARTITION_VIEWS)/hau_port.lef

eco_synth: eco_copy
	$(ECO_MAKE) synth

# Cones of the changed endpoints, from the frozen and the patched synthesis
$(ECO_DIR)/eco_patch.tcl: build/hau/1_synth.v $(ECO_DIR)/1_synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --frozen build/hau/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --liberty $(LIB_SLOW) --lef $(ECO_LEFS) --tcl $@ --report $(ECO_DIR)/reports/eco_patch.rpt

$(ECO_DIR)/6_0_start.odb: $(ECO_START)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp $< $@

$(ECO_DIR)/6_3_eco_route.odb: $(ECO_DIR)/6_0_start.odb $(ECO_DIR)/eco_patch.tcl $(STAGES)/eco.tcl $(STAGES)/eco_edit.tcl \
                               $(SCENE_STAGES)
	DESIGN=hau BUILD_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/eco_patch.tcl $(PNR) $(STAGES)/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/6_3_eco.log

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_3_eco_route.odb $(STAGES)/eco_repair.tcl $(STAGES)/eco_edit.tcl $(SCENE_STAGES)
	DESIGN=hau BUILD_DIR=$(ECO_DIR) $(PNR) $(STAGES)/eco_repair.tcl 2>&1 | tee $(ECO_DIR)/logs/6_4_eco_repair.log

# The frozen top's layout, then the ECO on its routed database, filled,
# extracted and streamed by the flow's own final stages
eco_layout:
	$(MAKE) DESIGN=hau_port BUILD_DIR=build/hau_port gds views
	$(MAKE) DESIGN=hau BUILD_DIR=build/hau route
	$(MAKE) eco_copy
	$(ECO_MAKE) synth
	$(ECO_MAKE) $(ECO_DIR)/6_eco.odb
	$(ECO_MAKE) gds

eco: eco_layout

# The frozen check's exceptions, from the ECO's change report: written into
# signoff/ and committed, since the sign-off reads them
.PHONY: eco_except

eco_except: $(ECO_DIR)/6_eco.odb scripts/eco_except.py
	python3 scripts/eco_except.py --changes $(ECO_DIR)/reports/eco_changes.rpt \
	  --patch $(ECO_DIR)/reports/eco_patch.rpt --start $(basename $(ECO_START)).def --final $(ECO_DIR)/6_eco.def \
	  --out signoff/hau_eco_frozen.toml

# The routed top after its ECO, with the cells that the ECO added marked
.PHONY: eco_picture

ECO_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

eco_picture: $(ECO_DIR)/final.def scripts/layout_picture.tcl
	mkdir -p $(PICTURE_WORK)
	sed -n 's/^added //p' $(ECO_DIR)/reports/eco_changes.rpt > $(PICTURE_WORK)/eco_added.txt
	export PICTURE_MARKED=$(PICTURE_WORK)/eco_added.txt PICTURE_MARKED_LABEL="added by the ECO"; \
	  $(call layout_picture,hau,$<,2000,hau  after the ECO of $(ECO_PICTURE_RUN),doc/images/hau_eco_added.png)

# Any of the checks of a finished top on the ECO's, such as
# make eco_checks CHECKS="utilization slvt"
.PHONY: eco_checks

eco_checks:
	$(ECO_MAKE) TOP_BUILD=$(ECO_DIR) TOP_JSON=$(ECO_JSON) SIGNOFF_NAME=hau_eco \
	  RESET_DIR=$(ECO_DIR)/reset_sim BENCH_JSON=$(ECO_JSON) BENCH_DIR=$(ECO_DIR)/bench_assert $(CHECKS)
