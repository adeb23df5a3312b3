# team tools, included by the top Makefile

THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: tools/synth.tcl reads the SYNTH_* variables from the environment
export SYNTH_THREADS := $(THREADS)
synth_run = $(SYNTH_TOOL) --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1

# layout: one script a stage, each with its own log
layout_run = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2).log $(1) > /dev/null

# hooks that hold the layout tool's own commands
export ROUTABILITY_HOOK := tools/hooks/routability.tcl
