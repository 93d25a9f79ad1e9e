# ----------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------------

# Synthesis
SYNTH_EXE        ?= gatesyn
export SYNTH_THREADS ?= 4
SYNTH             = $(SYNTH_EXE) tools/synth.tcl

# Layout, OpenROAD Tcl
PNR_EXE          ?= laypnr
PNR               = $(PNR_EXE) -exit
export PNR_HOOKS ?= tools/pnr_hooks.tcl

# Open tools
OPENROAD_EXE     ?= openroad
OPENROAD          = $(OPENROAD_EXE) -exit -no_init -no_splash
KLAYOUT          ?= klayout

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the build folder's real path with its inputs one folder below.
# The scan outputs leave the reference and a copy of the netlist, and scan_en
# is held at 0, since the chains exist only in the netlist.
EQUIV_EXE        ?= eqcheck
EQUIV_DIR         = $(realpath $(BUILD_DIR))
EQUIV_CLOCKS_hau_port := clk_core rx_clk tx_clk test_clk
EQUIV_CLOCKS     ?= $(EQUIV_CLOCKS_$(DESIGN))
EQUIV_TAPS       ?= TAPCELL_ASAP7_75t_R

comma            := ,
quoted            = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: equiv

equiv: $(BUILD_DIR)/eq/report.json

$(BUILD_DIR)/eq/report.json: $(BUILD_DIR)/4_place.v $(BUILD_DIR)/1_synth.v $(RTL_FILES) tools/eqcheck.yaml
	mkdir -p $(BUILD_DIR)/eq
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(LIB_SLOW),--lib $(lib)) -I $(RTL_INCLUDE) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/eq/ref.findings -o $(EQUIV_DIR)/eq/ref.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	  $(BUILD_DIR)/4_place.v > $(BUILD_DIR)/eq/net.v
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(call quoted,$(LIB_SLOW))|" \
	  -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" -e "s|@TAPS@|$(call quoted,$(EQUIV_TAPS))|" \
	  tools/eqcheck.yaml > $(BUILD_DIR)/eq/job.yaml
	rm -f $(BUILD_DIR)/eq/report.json
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config eq/job.yaml 2>&1 | tee eq/run.log
