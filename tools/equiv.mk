# equivalence: tools/equiv/run.sh writes the reference and the job from the EQUIV_* variables, with the
# clocks and held inputs of the Makefile
EQUIV_MODELS := tools/equiv.mk tools/equiv/run.sh tools/equiv/pads.v tools/equiv/supply.v
export EQUIV_TOP = $(TOP)
export EQUIV_SOURCES = $(RTL_FILES)
export EQUIV_LIBS = $(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
export EQUIV_THREADS := 4
export EQUIV_BUDGET_S := 300
equiv_run = tools/equiv/run.sh $(1) $(2) $(3)
