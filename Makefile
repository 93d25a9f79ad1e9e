# ----------------------------------------------------------------------------
# Makefile  Ankobra-HAU build, RTL to placed layout and views
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN        ?= hau_port
BUILD_DIR     ?= build/$(DESIGN)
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
export LIB_SLOW   := $(strip $(call lib_files,SS))
export LIB_FAST   := $(strip $(call lib_files,FF))
export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

PACKAGE       := rtl/common/hau_pkg.sv
COMMON_RTL    := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
RTL_hau_port  := $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
RTL_hau       := $(RTL_hau_port) $(sort $(wildcard rtl/top/*.sv))

KEEP_hau_port := hau_rx_capture hau_rx_fifo hau_rx_decode hau_tx_link hau_tx_build hau_tx_fifo hau_tx_launch

export DESIGN
export BUILD_DIR
export RTL_FILES          ?= $(RTL_$(DESIGN))
export RTL_INCLUDE        ?= rtl/common
export SYNTH_KEEP_MODULES ?= $(KEEP_$(DESIGN))
export SYNTH_DONT_USE     ?=
export SYNTH_MACRO_LIBS   ?=
export SYNTH_BLACKBOXES   ?=
export SDC_FUNC           := constraints/$(DESIGN)_func.sdc
export SDC_SHIFT          := constraints/$(DESIGN)_shift.sdc

SETTINGS      := $(STAGES)/common.tcl $(DESIGN_FLOW)/settings.tcl

include tools/tools.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place views clean_$(DESIGN)

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/3_scan.odb
place:     $(BUILD_DIR)/4_place.odb
views:     $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/views/$(DESIGN)_slow.lib $(BUILD_DIR)/views/$(DESIGN)_fast.lib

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

$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/4_place.odb $(STAGES)/views.tcl $(SETTINGS) | $(BUILD_DIR)/views
	VIEW=lef $(PNR) $(STAGES)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_lef.log

$(BUILD_DIR)/views/$(DESIGN)_%.lib: $(BUILD_DIR)/4_place.odb $(STAGES)/views.tcl $(SETTINGS) $(SDC_FUNC) | $(BUILD_DIR)/views
	VIEW=$* $(PNR) $(STAGES)/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log

clean_$(DESIGN):
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

.PHONY: check_floorplan check_floorplan_bad

CHECK_CASE    := tests/cases/check_floorplan

check_floorplan: $(BUILD_DIR)/4_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD_DIR)/4_place.def CHECK_SETTINGS=$(DESIGN_FLOW)/settings.tcl CHECK_SDC=$(SDC_FUNC) \
	  CHECK_LIMITS=signoff/$(DESIGN).limits.toml \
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

# ----------------------------------------------------------------------------
# Placed design check: constraints, macros, supplies
# ----------------------------------------------------------------------------

.PHONY: check_place

check_place: $(BUILD_DIR)/4_place.odb $(STAGES)/check_place.tcl
	$(PNR) $(STAGES)/check_place.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_place.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci_function ci_flow ci_early

SIGNOFF_JOBS  ?= 8

ci: ci_function ci_flow ci_early

ci_function:
	signoff run signoff/hau_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_hau_port_function
	signoff run signoff/hau.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_hau_function

ci_flow:
	$(MAKE) DESIGN=hau_port place
	$(MAKE) DESIGN=hau_port check_place
	$(MAKE) DESIGN=hau_port equiv
	$(MAKE) DESIGN=hau_port check_floorplan
	$(MAKE) check_floorplan_bad
	$(MAKE) check_place_bad

ci_early:
	signoff run signoff/hau_port.toml --early build/hau_port/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_hau_port_early
	$(MAKE) DESIGN=hau synth
	signoff run signoff/hau.toml --early build/hau/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_hau_early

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
	grep -E "^(FAIL|CHECK)" build/check_place_bad/second/second.log | head -20
	grep -q "^FAIL  constrained:" build/check_place_bad/second/second.log
	grep -q "^FAIL  sdc:" build/check_place_bad/second/second.log
