# synthesis
SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | tail -n 1)
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl

# place and route, which takes the layout scripts under flow/
PNR_TOOL      := laypnr
PNR_VERSION   := $(shell $(PNR_TOOL) -version 2>/dev/null | head -n 1)
PNR_RUN        = $(PNR_TOOL) -threads $(THREADS) -no_init -exit
PNR_HOOKS     := tools/pnr_hooks.tcl
ECO_HOOKS     := tools/eco_hooks.tcl
export PNR_HOOKS ECO_HOOKS

# simulation and equivalence
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
EQUIV_RUN      = bash tools/eqcheck.sh
SIM_RUN        = bash tools/simulate.sh
XSIM_RUN       = poppy sim --top sru_tb --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(BUILD)/xcheck/cache
