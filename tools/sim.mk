# ----------------------------------------------------------------------------
# sim.mk  Simulator commands for the scan and reset checks
# ----------------------------------------------------------------------------

SIM_EXE          ?= poppy
SIM_SEED         ?= 1

# Four-state runs from X. Kit cell models run with their timing paths and
# checks off, so a netlist shifts on zero-delay edges.
#   $(call sim_run,FILE_LIST,INCLUDE_DIR,TOP,PLUSARGS)
sim_run           = $(SIM_EXE) sim -nospecify -I $(2) -f $(1) --top $(3) --seed $(SIM_SEED) $(4)
