include tools/tools.mk tools/equiv.mk

TOP := sungari
B := build/flow
E := build/eco

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/sungari_func.sdc
SDC_SOURCED ?= $(wildcard constraints/sungari_board.sdc)

# kit views, the same files that sign-off reads
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export PAD_LEFS := $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef
export MACRO_LEFS := $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export RC_SCRIPT := $(PLATFORM)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(RC_SCRIPT)

export DESIGN_TOP := $(TOP)
export SDC_FILE := $(SDC_FUNC)
export FLOW_DIR := $(B)

# synthesis settings
export SYNTH_TOP := $(TOP)
export SYNTH_OUT := $(B)/synth
export SYNTH_SOURCES = $(RTL_FILES)
export SYNTH_SDC := $(SDC_FUNC) flow/synth_timing.tcl
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_TECH_LEF := $(TECH_LEF)
export SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1
export SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# floorplan settings
export UTILIZATION := 0.56
export GROWTH := 1.36
export SPINE_MIN := 300
export CHANNEL := 110
export HALO := 10

# placement settings
export PLACE_DENSITY := 0.55
export SCAN_CHAINS := 4

# equivalence settings, with scan and the test clocks held off
export EQUIV_CLOCKS := core_clk ing_clk
export EQUIV_CONSTANTS := scan_en: 0, test_mode: 0

SYNTH_NETLIST := $(B)/synth/$(TOP).v

# run time of each stage, appended to one file
timed = /usr/bin/time -a -o $(B)/runtimes.txt -f '$(1): %e s, %M kB'

.PHONY: synth floorplan place pictures cts route eco gds equiv early check-floorplan bench eco-bench ci clean FORCE
.DELETE_ON_ERROR:
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(B)/5_pdn.odb
place: $(B)/8_place.timing_slow.rpt $(B)/8_place.timing_fast.rpt $(B)/8_place.v
pictures: $(B)/8_place.png

# a stage is redone only when the hash of its inputs and settings changes
$(B)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(RTL_FILES) $(SDC_FUNC) $(SDC_SOURCED) flow/synth_timing.tcl tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(TECH_LEF)
SETTINGS_synth = $(TOP) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(THREADS) $(RTL_FILES)

$(B)/synth.hash: $(RTL_FILES)
$(SYNTH_NETLIST): $(B)/synth.hash
	rm -rf $(B)/synth && mkdir -p $(B)/synth
	$(call timed,synth) $(call synth_run,$(B)/synth/synth)
	python3 flow/cell_report.py $(SYNTH_NETLIST) $(SLOW_LIBS) > $(B)/synth/cells.rpt
	cat $(B)/synth/cells.rpt

# layout stages: each reads the database of the one before
define stage
INPUTS_$(1) = flow/$(2).tcl flow/setup.tcl $(3) $(SDC_FUNC) $(SDC_SOURCED) $(KIT_VIEWS) tools/tools.mk $(wildcard tools/hooks/*.tcl)
SETTINGS_$(1) = $(4) $(THREADS)
$(B)/$(1).hash: $(3)
$(B)/$(1).odb: $(B)/$(1).hash
	$$(call timed,$(1)) $$(call layout_run,flow/$(2).tcl,$(B)/$(1))
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_NETLIST),$(UTILIZATION) $(GROWTH) $(SPINE_MIN)))
$(eval $(call stage,2_pads,pads,$(B)/1_floorplan.odb))
$(eval $(call stage,3_macros,macros,$(B)/2_pads.odb,$(CHANNEL) $(HALO)))
$(eval $(call stage,4_scan,scan_insert,$(B)/3_macros.odb))
$(eval $(call stage,5_pdn,pdn,$(B)/4_scan.odb,$(HALO)))
$(eval $(call stage,6_global,place,$(B)/5_pdn.odb,$(PLACE_DENSITY)))
$(eval $(call stage,7_stitch,scan_stitch,$(B)/6_global.odb,$(SCAN_CHAINS)))
$(eval $(call stage,8_place,detail_place,$(B)/7_stitch.odb))

# placed timing, one corner a session
define timing
INPUTS_$(1) = flow/timing.tcl flow/setup.tcl $(B)/8_place.odb $(SDC_FUNC) $(SDC_SOURCED) $(KIT_VIEWS) tools/tools.mk
SETTINGS_$(1) = $(2)
$(B)/$(1).hash: $(B)/8_place.odb
$(B)/$(1).rpt: $(B)/$(1).hash
	$$(call timed,$(1)) env TIMING_CORNER=$(2) $$(call layout_run,flow/timing.tcl,$(B)/$(1))
endef

$(eval $(call timing,8_place.timing_slow,slow))
$(eval $(call timing,8_place.timing_fast,fast))

# netlist of the placed stage
INPUTS_8_place.netlist = flow/netlist.tcl flow/setup.tcl $(B)/8_place.odb $(KIT_VIEWS) tools/tools.mk
$(B)/8_place.netlist.hash: $(B)/8_place.odb
$(B)/8_place.v: $(B)/8_place.netlist.hash
	$(call timed,8_place.netlist) $(call layout_run,flow/netlist.tcl,$(B)/8_place.netlist)

# the picture comes from the DEF, as OpenROAD does not read the layout tool's database
INPUTS_picture = flow/picture.tcl flow/setup.tcl $(B)/8_place.def $(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) $(MACRO_LEFS)
$(B)/picture.hash: $(B)/8_place.odb
$(B)/8_place.png: $(B)/picture.hash
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=8_place openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/picture.log 2>&1

# clock tree, routing and GDS settings
export SDC_SHIFT := constraints/sungari_shift.sdc
export TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export MACRO_CLOCK_EARLY := 0.8
export FORWARD_CLOCK_DELAY_CELLS := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export EARLY_SINK_BUFFER := sg13g2_buf_8
export HOLD_MARGIN := 0.1
export ELECTRICAL_MARGIN := 25
export ECO_ELECTRICAL_MARGIN := 15
export ECO_HOLD_MARGIN := 0.05
export DIODE_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 30
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
export LAYER_MAP := $(PLATFORM)/sg13g2.map
export GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export PICTURE_RESOLUTION := 5.0

$(eval $(call stage,9_cts,cts,$(B)/8_place.odb flow/scenes.tcl $(SDC_SHIFT),$(MACRO_CLOCK_EARLY) $(FORWARD_CLOCK_DELAY_CELLS) $(EARLY_SINK_BUFFER) $(HOLD_MARGIN)))
$(eval $(call stage,10_grt,global_route,$(B)/9_cts.odb flow/scenes.tcl $(SDC_SHIFT),$(DIODE_CELL) $(ANTENNA_MARGIN) $(HOLD_MARGIN) $(ELECTRICAL_MARGIN)))
$(eval $(call stage,11_route,route,$(B)/10_grt.odb flow/scenes.tcl $(SDC_SHIFT),$(FILL_CELLS)))
$(eval $(call stage,11_eco,eco,$(B)/11_route.odb flow/scenes.tcl $(SDC_SHIFT),$(ECO_ELECTRICAL_MARGIN) $(ECO_HOLD_MARGIN) $(FILL_CELLS)))

# final DEF, netlist and GDS (seal ring, bond pads, metal fill)
INPUTS_12_finish = flow/finish.tcl flow/setup.tcl flow/stream_gds.py flow/fill.py $(B)/11_eco.odb $(KIT_VIEWS) $(GDS_FILES) $(LAYER_MAP) tools/tools.mk
SETTINGS_12_finish = $(FILL_CELLS)
$(B)/12_finish.hash: $(B)/11_eco.odb
$(B)/final/$(TOP).gds: $(B)/12_finish.hash
	$(call timed,12_finish) $(call layout_run,flow/finish.tcl,$(B)/12_finish)
$(B)/11_eco.png: $(B)/11_eco.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=11_eco openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(B)/11_eco.picture.log 2>&1

# timing of the later stages, one corner a session; clock arrivals one corner and one mode a session
define late_timing
$(B)/$(1).timing_$(2).rpt: $(B)/$(1).odb flow/stage_timing.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	env TIMING_STAGE=$(1) TIMING_CORNER=$(2) TIMING_PARASITICS=$(3) $$(call layout_run,flow/stage_timing.tcl,$(B)/$(1).timing_$(2))
endef
define clock_arrivals
$(B)/$(1).clocks_$(2)_$(3).rpt: $(B)/$(1).odb flow/clock_report.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	env TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_PARASITICS=$(4) $$(call layout_run,flow/clock_report.tcl,$(B)/$(1).clocks_$(2)_$(3))
endef
$(foreach corner,slow fast,$(eval $(call late_timing,9_cts,$(corner),placement)) $(eval $(call late_timing,10_grt,$(corner),global_route)) \
  $(eval $(call late_timing,11_route,$(corner),extracted)) $(eval $(call late_timing,11_eco,$(corner),extracted)))
$(foreach corner,slow fast typ,$(foreach mode,func shift,$(eval $(call clock_arrivals,9_cts,$(mode),$(corner),placement)) \
  $(eval $(call clock_arrivals,11_eco,$(mode),$(corner),extracted))))

cts: $(B)/9_cts.timing_slow.rpt $(B)/9_cts.timing_fast.rpt
route: $(B)/11_route.timing_slow.rpt $(B)/11_route.timing_fast.rpt
eco: $(B)/11_eco.timing_slow.rpt $(B)/11_eco.timing_fast.rpt
gds: $(B)/final/$(TOP).gds $(B)/11_eco.png

clean:
	rm -rf $(B)

# equivalence of the placed netlist with the rtl
INPUTS_equiv = $(B)/8_place.v $(SYNTH_NETLIST) $(B)/synth/hints/hints.lec $(RTL_FILES) $(EQUIV_MODELS)
SETTINGS_equiv = $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_BUDGET_S) $(RTL_FILES)
$(B)/equiv.hash: $(B)/8_place.v $(SYNTH_NETLIST)
$(B)/equiv/passed: $(B)/equiv.hash
	$(call timed,equiv) $(call equiv_run,$(B)/8_place.v,$(B)/synth/hints,$(B)/equiv)
	touch $@

equiv: $(B)/equiv/passed

# sign-off checks
SIGNOFF_CORES ?= $(THREADS)

early: $(B)/8_place.odb
	signoff run signoff/sungari.toml -j $(SIGNOFF_CORES) --early $(B)/8_place.def --out build/signoff/early

FLOORPLAN_DEF ?= $(B)/8_place.def
check-floorplan: $(B)/8_place.odb
	python3 flow/check_floorplan.py $(FLOORPLAN_DEF) flow/setup.tcl

# package pin table from the routed DEF, which this target does not rebuild
# from release 1.2's DEF; PACKAGE_DEF=build/flow/final/sungari.def gives release 1.1's, whose pads are the same
PACKAGE_DEF ?= build/eco/final/$(TOP).def
package-table: $(PACKAGE_DEF)
	python3 flow/package_table.py $< --out doc/package.rst

bench:
	signoff run signoff/sungari.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the same on the patched copy of release 1.2
eco-bench: $(E)/src/patched
	signoff run signoff/sungari_efci.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# cheap steps first, and the layout checks only on a placement that was made
CI_STEPS := bench eco-bench reset-xcheck bench-xstate place check-floorplan scan-shift-placed early equiv eco-equiv
ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if [ $$step != bench ] && [ $$step != eco-bench ] && [ $$step != place ] && [ $$placed = no ]; then \
	    echo "$$step not run, as place failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "$$step failed"; \
	    [ $$step = place ] && placed=no; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# project checks that sign-off does not make
SCAN_NETLIST ?= $(B)/final/$(TOP).v
SCAN_STITCH ?= $(B)/7_stitch.rpt
BANK_STAGE ?= $(B)/11_eco
BANK_LOG ?= build/signoff/bench/bench/run.test=latency.log
BANK_RECORD ?= runs/bank_table_1.1.rst
CHECKS ?= build/checks

.PHONY: scan-shift scan-shift-placed reset-xcheck bench-xstate antenna-strict bank-table checks check-cases

scan-shift:
	python3 checks/scan_shift.py $(SCAN_NETLIST) $(SCAN_STITCH) --work $(CHECKS)/scan_shift

RESET_RTL ?= rtl
reset-xcheck:
	python3 checks/reset_xcheck.py --rtl $(RESET_RTL) --work $(CHECKS)/reset_xcheck

# every bench test in four states, where the flops start unknown
XSTATE_DESIGN ?= design.json
bench-xstate:
	python3 checks/bench_xstate.py --design $(XSTATE_DESIGN) --work $(CHECKS)/bench_xstate

# the kit's antenna deck made stricter, on the filled GDS (about half an hour on one core)
antenna-strict: $(B)/final/$(TOP).gds
	python3 checks/antenna_strict.py $< $(TOP) --work $(CHECKS)/antenna_strict

# the chains as stitched at placement, for CI
scan-shift-placed: $(B)/8_place.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B)/8_place.v

# the table is made in the build folder and copied to the run records only once it passes
INPUTS_bank_table = checks/bank_table.py checks/common.py checks/bank_timing.tcl flow/scenes.tcl flow/setup.tcl \
  $(BANK_STAGE).odb $(BANK_STAGE).timing_slow.spef $(BANK_STAGE).timing_fast.spef $(BANK_LOG) $(SDC_FUNC) $(SDC_SHIFT) \
  $(SLOW_LIBS) $(FAST_LIBS) tools/layout.sh
SETTINGS_bank_table = $(BANK_STAGE) $(BANK_LOG)
$(CHECKS)/bank_table.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_bank_table)'; sha256sum $(INPUTS_bank_table) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "bank_table inputs changed"; fi
$(CHECKS)/bank_table.rst: $(CHECKS)/bank_table.hash
	python3 checks/bank_table.py $(BANK_STAGE).odb $(BANK_STAGE).timing_slow.spef $(BANK_STAGE).timing_fast.spef \
	  '$(BANK_LOG)' --out $@ --work $(CHECKS)/bank_table
bank-table: $(CHECKS)/bank_table.rst
	cp $< $(BANK_RECORD)

checks: scan-shift reset-xcheck bench-xstate bank-table

# each check must fail on its bad input, naming the fault
check-cases:
	python3 tests/cases/pads_swapped.py $(B)/8_place.def $(CHECKS)/cases/pads_swapped.def
	tests/cases/expect_fail.sh 'ing_data[11] (lead 10) and ing_data[10] (lead 11) are swapped' \
	  python3 flow/check_floorplan.py $(CHECKS)/cases/pads_swapped.def flow/setup.tcl
	python3 tests/cases/scan_chain_broken.py $(SCAN_NETLIST) $(CHECKS)/cases/scan_cut.v
	tests/cases/expect_fail.sh 'chain 2 FAILS' python3 checks/scan_shift.py $(CHECKS)/cases/scan_cut.v $(SCAN_STITCH) \
	  --work $(CHECKS)/cases/scan_cut
	python3 tests/cases/reset_removed.py $(CHECKS)/cases/rtl_reset_removed
	tests/cases/expect_fail.sh 'ing_ready unknown' python3 checks/reset_xcheck.py --rtl $(CHECKS)/cases/rtl_reset_removed \
	  --work $(CHECKS)/cases/reset_removed
	python3 tests/cases/bench_start_low.py $(CHECKS)/cases/tb_start_low
	tests/cases/expect_fail.sh 'assertion failed' python3 checks/bench_xstate.py --tb $(CHECKS)/cases/tb_start_low \
	  --work $(CHECKS)/cases/bench_start_low
	klayout -zz -r tests/cases/antenna_clip.py -rd gds=$(B)/final/$(TOP).gds -rd out=$(CHECKS)/cases/antenna_clip.gds
	tests/cases/expect_fail.sh 'antenna markers' python3 checks/antenna_strict.py $(CHECKS)/cases/antenna_clip.gds clip \
	  --work $(CHECKS)/cases/antenna_clip
	tests/cases/expect_fail.sh 'no read latency for bank 5' python3 checks/bank_table.py $(BANK_STAGE).odb \
	  $(BANK_STAGE).timing_slow.spef $(BANK_STAGE).timing_fast.spef tests/cases/latency_bank_missing.log \
	  --out $(CHECKS)/cases/bank_table.rst --work $(CHECKS)/cases/bank_table
	tests/cases/expect_fail.sh 'no-such-check not run' $(MAKE) --no-print-directory signoff-checks \
	  SIGNOFF_CHECKS=no-such-check
	$(MAKE) --no-print-directory eco-cases

# the ECO's own checks on bad inputs: a [frozen] table that is not the patch's, and a cut chain
eco-cases: $(E)/patch.tcl $(E)/11_eco.odb
	@mkdir -p $(CHECKS)/cases
	grep -v '"_38897_",' signoff/sungari_efci.frozen.toml > $(CHECKS)/cases/frozen.toml
	tests/cases/expect_fail.sh "is not the patch's" $(MAKE) --no-print-directory eco-frozen-check \
	  FROZEN_TABLE=$(CHECKS)/cases/frozen.toml
	env CASE_INPUT=$(E)/11_eco.odb CASE_OUTPUT=$(CHECKS)/cases/chain_cut.odb LAYOUT_THREADS=4 tools/layout.sh \
	  tests/cases/chain_cut.tcl $(CHECKS)/cases/chain_cut.log > /dev/null
	tests/cases/expect_fail.sh 'not on the register of egr_data[2]' env CHAINS_DB=$(CHECKS)/cases/chain_cut.odb \
	  CHAINS_REPORT=$(CHECKS)/cases/chains.rpt LAYOUT_THREADS=4 tools/layout.sh eco/chains.tcl $(CHECKS)/cases/chains.log
.PHONY: eco-cases

# whole sign-off of both levels side by side, release 1.1 and the release 1.2 ECO, then the project's own checks on
# each. Any verdict but SIGNOFF PASS fails the target, because signoff also exits 0 on OPEN. The eco targets are
# made too, because the bank tables read the SPEF at slow and fast.
SIGNOFF_OUT ?= build/signoff/sungari
ECO_SIGNOFF_OUT ?= build/signoff/sungari_efci
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan scan-shift reset-xcheck bench-xstate bank-table
ECO_LATENCY_RUN ?= test=latency,workload_marking
ECO_CHECK_VARS = CHECKS=build/checks/eco SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FLOORPLAN_DEF=$(E)/final/$(TOP).def \
  SCAN_NETLIST=$(E)/final/$(TOP).v SCAN_STITCH=$(E)/chains.rpt RESET_RTL=$(E)/src/rtl XSTATE_DESIGN=eco/sungari_efci.json \
  BANK_STAGE=$(E)/11_eco BANK_RECORD=runs/bank_table.rst LATENCY_RUN=$(ECO_LATENCY_RUN)
LATENCY_RUN ?= test=latency

verdict = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(1)/report.json

.PHONY: signoff signoff-checks eco-signoff-checks
signoff: gds eco eco-gds eco-timing eco-chains eco-frozen-check
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	@failed=; \
	$(call timed,signoff) signoff run signoff/sungari.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1 & \
	$(call timed,signoff_efci) signoff run signoff/sungari_efci.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 & \
	wait; \
	echo "== release 1.1"; cat $(SIGNOFF_OUT).log; \
	echo "== release 1.2"; cat $(ECO_SIGNOFF_OUT).log; \
	$(call verdict,$(SIGNOFF_OUT)) || failed=signoff; \
	$(call verdict,$(ECO_SIGNOFF_OUT)) || failed="$$failed signoff_efci"; \
	echo "== release 1.1 checks"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed checks"; \
	echo "== release 1.2 checks"; \
	$(MAKE) --no-print-directory eco-signoff-checks || failed="$$failed eco_checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed: $$failed"; exit 1; fi; \
	echo "signoff passed"

eco-signoff-checks:
	@$(MAKE) --no-print-directory signoff-checks $(ECO_CHECK_VARS)

# a check that is not a target of this Makefile counts as failed, never as skipped
signoff-checks:
	@failed=; \
	targets=$$($(MAKE) -pRrq -f $(firstword $(MAKEFILE_LIST)) : 2>/dev/null | sed -n 's/^\([A-Za-z][A-Za-z0-9_-]*\):.*/\1/p'); \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if ! echo "$$targets" | grep -qx $$check; then echo "$$check not run, as the Makefile has no such target"; \
	    failed="$$failed $$check"; continue; fi; \
	  $(MAKE) --no-print-directory $$check BANK_LOG='$(SIGNOFF_OUT)/bench/run.$(LATENCY_RUN).log' || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(SIGNOFF_CHECKS)"

# hand-off views of the final chip, each read back by a tool that uses it
# release 1.2, an ECO of release 1.1, leaves its final files in build/eco/final, and release 1.1 in the flow's own
HANDOFF_FINAL ?= build/eco/final
override HANDOFF_FINAL := $(patsubst %/,%,$(HANDOFF_FINAL))
handoff_folder_build/eco/final := build/handoff
handoff_folder_build/flow/final := build/handoff-1.1
H := $(handoff_folder_$(HANDOFF_FINAL))
ifeq ($(H),)
$(error HANDOFF_FINAL is $(HANDOFF_FINAL), not build/eco/final (release 1.2) or build/flow/final (release 1.1))
endif
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_COMPARED := slow fast
HANDOFF_MODES := func shift
HANDOFF_OPTIMISM := 0.01
HANDOFF_CASES := $(CHECKS)/cases/$(notdir $(H))
HANDOFF_BOND_PAD := bondpad_70x70
export HANDOFF_FINAL
export HANDOFF_DIR := $(H)
export HANDOFF_UNCLOCKED := flow/handoff_unclocked.txt

handoff_timed = /usr/bin/time -a -o $(H)/runtimes.txt -f 'handoff $(1): %e s, %M kB'
handoff_run = $(call layout_run,$(1),$(2)) && tail -n 1 $(2).log || { tail -n 3 $(2).log; exit 1; }

.PHONY: handoff handoff-cases

# private, so that the flow stages these runs wait for keep their own thread count and hashes
$(H)/%: private THREADS := $(HANDOFF_THREADS)

$(H)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_handoff_$*)'; sha256sum $(INPUTS_handoff_$*) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "handoff $* inputs changed"; fi

# the GDS that sign-off judged, with the checksum of the original
$(H)/$(TOP).gds: $(HANDOFF_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cd $(HANDOFF_FINAL) && sha256sum $(TOP).gds > $(CURDIR)/$(H)/$(TOP).gds.sha256
	cp $< $@
	cd $(H) && sha256sum -c $(TOP).gds.sha256

$(H)/gds.passed: $(H)/$(TOP).gds $(H)/$(TOP).lef checks/handoff_gds.py
	klayout -zz -r checks/handoff_gds.py -rd gds=$(H)/$(TOP).gds -rd lef=$(H)/$(TOP).lef -rd top=$(TOP)
	touch $@

# abstract, netlists and constraints of both modes
INPUTS_handoff_views = flow/handoff.tcl flow/scenes.tcl flow/setup.tcl $(HANDOFF_FINAL)/$(TOP).odb $(SDC_FUNC) \
  $(SDC_SHIFT) $(SDC_SOURCED) $(KIT_VIEWS) tools/tools.mk
SETTINGS_handoff_views = $(FILL_CELLS) $(HANDOFF_FINAL)
$(H)/views.hash: $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).odb
$(H)/$(TOP).lef: $(H)/views.hash
	$(call handoff_timed,views) $(call handoff_run,flow/handoff.tcl,$(H)/views)

# timing model and SPEF, one corner a session. The kit's extraction rules are nominal only, so the slow and fast
# views take the nominal wire capacitance times 1.12 and 0.88, as the sign-off command's corners do.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ := 1
HANDOFF_CAP_SCALE_fast := 0.88
# the pins that the chip bounds by set_max_delay alone, left without an arc in the model
export HANDOFF_ASYNC_INPUTS := rst_n egr_ready
export HANDOFF_ASYNC_OUTPUTS := ing_ready
define handoff_model
INPUTS_handoff_model_$(1) = flow/handoff_model.tcl flow/handoff_ports.tcl flow/scenes.tcl flow/setup.tcl \
  $(HANDOFF_FINAL)/$(TOP).odb $(H)/$(TOP)_func.sdc $(RCX_RULES) $(2) tools/tools.mk
SETTINGS_handoff_model_$(1) = $(1) $(HANDOFF_CAP_SCALE_$(1)) $(HANDOFF_ASYNC_INPUTS) / $(HANDOFF_ASYNC_OUTPUTS)
HANDOFF_PAD_LIB_$(1) := $(strip $(foreach lib,$(2),$(if $(findstring sg13g2_io_,$(notdir $(lib))),$(lib))))
$(H)/model_$(1).hash: $(H)/$(TOP).lef
$(H)/$(TOP)_$(1).lib: $(H)/model_$(1).hash
	$$(call handoff_timed,model_$(1)) env HANDOFF_CORNER=$(1) HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$(1)) $$(call handoff_run,flow/handoff_model.tcl,$(H)/model_$(1))
endef
$(eval $(call handoff_model,slow,$(SLOW_LIBS)))
$(eval $(call handoff_model,typ,$(TYP_LIBS)))
$(eval $(call handoff_model,fast,$(FAST_LIBS)))

# each view read back by the layout tool
$(H)/lef.passed: $(H)/$(TOP).lef flow/handoff_read.tcl
	env HANDOFF_VIEW=$< $(call handoff_run,flow/handoff_read.tcl,$(H)/read_lef)
	touch $@

$(H)/lib_%.passed: $(H)/$(TOP)_%.lib flow/handoff_read.tcl
	env HANDOFF_VIEW=$< $(call handoff_run,flow/handoff_read.tcl,$(H)/read_lib_$*)
	touch $@

# every arc of the model on a path that the func constraints bound, and none on the asynchronous pins
$(H)/arcs_%.passed: $(H)/$(TOP)_%.lib checks/handoff_arcs.py checks/liberty.py
	python3 checks/handoff_arcs.py $< --sdc $(H)/$(TOP)_func.sdc --out $(H)/arcs_$*.rpt
	touch $@

# the model in a top of its own against the chip, port by port
$(H)/compare_%.passed: $(H)/$(TOP)_%.lib flow/handoff_compare.tcl flow/handoff_ports.tcl checks/handoff_compare.py
	env HANDOFF_MODEL=$< HANDOFF_PORTS=$(H)/model_ports_$*.txt $(call handoff_run,flow/handoff_compare.tcl,$(H)/compare_$*)
	python3 checks/handoff_compare.py $(H)/chip_ports_$*.txt $(H)/model_ports_$*.txt --sdc $(H)/$(TOP)_func.sdc \
	  --corner $* --optimism $(HANDOFF_OPTIMISM) --out $(H)/compare_$*.rpt
	touch $@

# the port nets of each corner's SPEF, whose pad pin metal the pad Liberty does not count
$(H)/spef_%.passed: $(H)/$(TOP)_%.lib checks/handoff_spef.py checks/liberty.py
	python3 checks/handoff_spef.py $(H)/$(TOP)_$*.spef --netlist $(H)/$(TOP).v --liberty $(HANDOFF_PAD_LIB_$*) \
	  --bond-pad $(HANDOFF_BOND_PAD) --c-unit $(HANDOFF_CAP_SCALE_$*) --out $(H)/spef_$*.rpt
	touch $@

# the netlist with each mode's constraints and the slow corner's SPEF
$(H)/constraints_%.passed: $(H)/$(TOP).lef $(H)/$(TOP)_slow.lib flow/handoff_constraints.tcl $(HANDOFF_UNCLOCKED)
	env HANDOFF_MODE=$* HANDOFF_SDC=$(H)/$(TOP)_$*.sdc HANDOFF_REPORT=$(H)/constraints_$*.rpt \
	  $(call handoff_run,flow/handoff_constraints.tcl,$(H)/constraints_$*)
	touch $@

handoff: $(H)/gds.passed $(H)/lef.passed \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/lib_$(corner).passed $(H)/arcs_$(corner).passed $(H)/spef_$(corner).passed) \
  $(foreach corner,$(HANDOFF_COMPARED),$(H)/compare_$(corner).passed) \
  $(foreach mode,$(HANDOFF_MODES),$(H)/constraints_$(mode).passed)

# each hand-off check on a bad copy of its input
check-cases: handoff-cases
handoff_case = tests/cases/expect_fail.sh '$(1)' env LAYOUT_THREADS=$(HANDOFF_THREADS) $(2) tools/layout.sh \
  flow/$(3).tcl $(HANDOFF_CASES)/$(3).log
handoff-cases: $(H)/$(TOP).gds $(H)/$(TOP).lef $(H)/$(TOP)_slow.lib $(H)/$(TOP)_typ.lib $(H)/$(TOP)_fast.lib
	@mkdir -p $(HANDOFF_CASES)
	head -c 1000000 $(H)/$(TOP).gds > $(HANDOFF_CASES)/$(TOP).gds
	cp $(H)/$(TOP).gds.sha256 $(HANDOFF_CASES)
	cd $(HANDOFF_CASES) && $(CURDIR)/tests/cases/expect_fail.sh 'FAILED' sha256sum -c $(TOP).gds.sha256
	tests/cases/expect_fail.sh 'cannot be read' klayout -zz -r checks/handoff_gds.py -rd gds=$(HANDOFF_CASES)/$(TOP).gds \
	  -rd lef=$(H)/$(TOP).lef -rd top=$(TOP)
	head -n 300 $(H)/$(TOP).lef > $(HANDOFF_CASES)/$(TOP).lef
	$(call handoff_case,cannot be read,HANDOFF_VIEW=$(HANDOFF_CASES)/$(TOP).lef,handoff_read)
	head -n 400 $(H)/$(TOP)_slow.lib > $(HANDOFF_CASES)/$(TOP)_slow.lib
	$(call handoff_case,cannot be read,HANDOFF_VIEW=$(HANDOFF_CASES)/$(TOP)_slow.lib,handoff_read)
	python3 tests/cases/model_async_arc.py $(H)/$(TOP)_slow.lib $(HANDOFF_CASES)/$(TOP)_slow_reset_arc.lib
	tests/cases/expect_fail.sh 'setup_rising of rst_n from core_clk' python3 checks/handoff_arcs.py \
	  $(HANDOFF_CASES)/$(TOP)_slow_reset_arc.lib --sdc $(H)/$(TOP)_func.sdc --out $(HANDOFF_CASES)/arcs.rpt
	grep -v 'egr_data\[3\]' $(H)/$(TOP)_func.sdc > $(HANDOFF_CASES)/$(TOP)_func.sdc
	$(call handoff_case,egr_data[3],HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_CASES)/$(TOP)_func.sdc \
	  HANDOFF_REPORT=$(HANDOFF_CASES)/constraints_func.rpt,handoff_constraints)
	env HANDOFF_MODEL=$(H)/$(TOP)_fast.lib HANDOFF_PORTS=$(HANDOFF_CASES)/model_ports_fast.txt LAYOUT_THREADS=$(HANDOFF_THREADS) \
	  tools/layout.sh flow/handoff_compare.tcl $(HANDOFF_CASES)/handoff_compare.log > /dev/null
	tests/cases/expect_fail.sh 'optimistic' python3 checks/handoff_compare.py $(H)/chip_ports_slow.txt \
	  $(HANDOFF_CASES)/model_ports_fast.txt --sdc $(H)/$(TOP)_func.sdc --corner slow --optimism $(HANDOFF_OPTIMISM) \
	  --out $(HANDOFF_CASES)/compare.rpt
	python3 tests/cases/spef_pad_dropped.py $(H)/$(TOP)_typ.spef $(HANDOFF_CASES)/$(TOP)_typ.spef
	tests/cases/expect_fail.sh "no capacitance on the pad cell's pad pin" python3 checks/handoff_spef.py \
	  $(HANDOFF_CASES)/$(TOP)_typ.spef --netlist $(H)/$(TOP).v --liberty $(HANDOFF_PAD_LIB_typ) \
	  --bond-pad $(HANDOFF_BOND_PAD) --c-unit $(HANDOFF_CAP_SCALE_typ) --out $(HANDOFF_CASES)/spef.rpt

# protocol models, outside CI
include model/model.mk

# release 1.2: EFCI marking as an ECO on the release 1.1 final database. The frozen design above is rebuilt
# unchanged; the RTL and bench changes are patches applied to a copy, which is synthesized, compared with the
# routed netlist and patched into the routed database.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(sort $(wildcard $(E)/src/rtl/*.sv))
ECO_START := $(B)/11_eco.odb
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ECO_SETUP_MARGIN := 0.5

.PHONY: eco-src eco-synth eco-patch eco-route eco-gds eco-equiv eco-chains

# the patched copy of rtl/ and tb/
INPUTS_eco_src = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES)
$(E)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; sha256sum $(INPUTS_eco_src) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco src inputs changed"; fi
$(E)/src/patched: $(E)/src.hash
	rm -rf $(E)/src && mkdir -p $(E)/src
	cp -r rtl tb $(E)/src/
	for patch in $(ECO_PATCHES); do (cd $(E)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@
eco-src: $(E)/src/patched

# synthesis of the patched copy, with the release's script and settings
INPUTS_eco_synth = $(E)/src/patched $(SDC_FUNC) $(SDC_SOURCED) flow/synth_timing.tcl tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(TECH_LEF)
$(E)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(THREADS)'; sha256sum $(INPUTS_eco_synth) $(E)/src/rtl/*.sv | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco synth inputs changed"; fi
$(E)/synth.hash: $(E)/src/patched
$(E)/synth/$(TOP).v: $(E)/synth.hash
	rm -rf $(E)/synth && mkdir -p $(E)/synth
	env SYNTH_OUT=$(E)/synth SYNTH_SOURCES="$(ECO_RTL)" $(call synth_run,$(E)/synth/synth)
	python3 flow/cell_report.py $@ $(SLOW_LIBS) > $(E)/synth/cells.rpt
	cat $(E)/synth/cells.rpt
eco-synth: $(E)/synth/$(TOP).v

# the netlist patch: the release's routed netlist against the new one. Each step is redone when the hash of its
# inputs changes.
$(E)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_eco_$*)'; sha256sum $(INPUTS_eco_$*) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

eco_layout = env FLOW_DIR=$(E) ECO_DIR=$(E) $(call layout_run,$(1),$(2))
INPUTS_eco_release_dump = eco/dump_netlist.tcl $(ECO_START) tools/tools.mk
$(E)/release_dump.hash: $(ECO_START)
$(E)/release.dump: $(E)/release_dump.hash
	env DUMP_SOURCE=$(ECO_START) DUMP_OUTPUT=$@ $(call layout_run,eco/dump_netlist.tcl,$(E)/release.dump)

INPUTS_eco_synth_dump = eco/dump_netlist.tcl $(E)/synth/$(TOP).v $(KIT_VIEWS) tools/tools.mk
$(E)/synth_dump.hash: $(E)/synth/$(TOP).v
$(E)/synth.dump: $(E)/synth_dump.hash
	env DUMP_SOURCE=$(E)/synth/$(TOP).v DUMP_OUTPUT=$@ $(call layout_run,eco/dump_netlist.tcl,$(E)/synth.dump)

INPUTS_eco_patch = eco/patch_netlist.py $(E)/release.dump $(E)/synth.dump $(ECO_LIBERTY)
$(E)/patch.hash: $(E)/release.dump $(E)/synth.dump
$(E)/patch.tcl: $(E)/patch.hash
	python3 eco/patch_netlist.py $(E)/release.dump $(E)/synth.dump $(ECO_LIBERTY) --out $@ --report $(E)/patch.rpt
eco-patch: $(E)/patch.tcl

# the patch in the routed database, then slew, load and hold on its extracted wires; finish and GDS are the
# release's own stage
ECO_SCRIPTS := eco/common.tcl flow/scenes.tcl flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SOURCED) $(KIT_VIEWS) tools/tools.mk
INPUTS_eco_route = eco/patch.tcl $(E)/patch.tcl $(ECO_START) $(ECO_SCRIPTS)
SETTINGS_eco_route = $(FILL_CELLS) $(ELECTRICAL_MARGIN) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(DIODE_CELL) $(ANTENNA_MARGIN) $(THREADS)
$(E)/route.hash: $(E)/patch.tcl
$(E)/1_patch.odb: $(E)/route.hash
	env ECO_START=$(ECO_START) ECO_PATCH=$(E)/patch.tcl $(call eco_layout,eco/patch.tcl,$(E)/1_patch)

INPUTS_eco_repair = eco/repair.tcl $(E)/1_patch.odb $(ECO_SCRIPTS)
SETTINGS_eco_repair = $(ECO_ELECTRICAL_MARGIN) $(ECO_HOLD_MARGIN) $(FILL_CELLS) $(THREADS)
$(E)/repair.hash: $(E)/1_patch.odb
$(E)/11_eco.odb: $(E)/repair.hash
	$(call eco_layout,eco/repair.tcl,$(E)/2_repair)

INPUTS_eco_finish = $(INPUTS_12_finish:$(B)/11_eco.odb=$(E)/11_eco.odb)
SETTINGS_eco_finish = $(FILL_CELLS)
$(E)/finish.hash: $(E)/11_eco.odb
$(E)/final/$(TOP).gds: $(E)/finish.hash
	$(call eco_layout,flow/finish.tcl,$(E)/12_finish)

eco-route: $(E)/11_eco.odb
eco-gds: $(E)/final/$(TOP).gds

# the chains of the patched chip, traced again, for the scan shift check
INPUTS_eco_chains = eco/chains.tcl flow/setup.tcl $(E)/11_eco.odb tools/tools.mk
SETTINGS_eco_chains = $(SCAN_CHAINS)
$(E)/chains.hash: $(E)/11_eco.odb
$(E)/chains.rpt: $(E)/chains.hash
	env CHAINS_DB=$(E)/11_eco.odb CHAINS_REPORT=$@ $(call eco_layout,eco/chains.tcl,$(E)/chains)
eco-chains: $(E)/chains.rpt

# the patched chip's netlist proved equal to the patched RTL
INPUTS_eco_netlist = eco/netlist.tcl flow/setup.tcl $(E)/11_eco.odb tools/tools.mk
$(E)/netlist.hash: $(E)/11_eco.odb
$(E)/11_eco.v: $(E)/netlist.hash
	$(call eco_layout,eco/netlist.tcl,$(E)/netlist)

INPUTS_eco_equiv = $(E)/11_eco.v $(E)/synth/$(TOP).v $(E)/synth/hints/hints.lec $(E)/src/patched $(EQUIV_MODELS)
SETTINGS_eco_equiv = $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_BUDGET_S)
$(E)/equiv.hash: $(E)/11_eco.v $(E)/synth/$(TOP).v
$(E)/equiv/passed: $(E)/equiv.hash
	env EQUIV_SOURCES="$(ECO_RTL)" $(call equiv_run,$(E)/11_eco.v,$(E)/synth/hints,$(E)/equiv)
	touch $@
eco-equiv: $(E)/equiv/passed

# timing of the patched chip, one corner a session, with the SPEF that the bank table reads
$(foreach corner,slow fast,$(eval $(E)/11_eco.timing_$(corner).rpt: $(E)/11_eco.odb flow/stage_timing.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) ; \
  env TIMING_STAGE=11_eco TIMING_CORNER=$(corner) TIMING_PARASITICS=extracted $$(call eco_layout,flow/stage_timing.tcl,$(E)/11_eco.timing_$(corner))))
$(E)/11_eco.timing_%.spef: $(E)/11_eco.timing_%.rpt ;
eco-timing: $(E)/11_eco.timing_slow.rpt $(E)/11_eco.timing_fast.rpt

# the committed [frozen] table must be the one that the patch gives
eco-frozen-table: $(E)/patch.tcl
	python3 eco/frozen_table.py $< --out signoff/sungari_efci.frozen.toml
FROZEN_TABLE ?= signoff/sungari_efci.frozen.toml
eco-frozen-check: $(E)/patch.tcl
	python3 eco/frozen_table.py $< --out $(E)/frozen.toml
	cmp $(E)/frozen.toml $(FROZEN_TABLE) || { echo "$(FROZEN_TABLE) is not the patch's: make eco-frozen-table"; exit 1; }
.PHONY: eco-timing eco-frozen-table eco-frozen-check

# pictures of the patched chip: the routed layout, and a window round the ECO's cells
$(E)/11_eco.png: $(E)/11_eco.odb flow/layout_picture.tcl
	env FLOW_DIR=$(E) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=11_eco openroad -no_init -no_splash -exit flow/layout_picture.tcl \
	  > $(E)/11_eco.picture.log 2>&1
$(E)/eco_cells.png: $(E)/11_eco.odb $(B)/11_eco.odb eco/picture.tcl
	env FLOW_DIR=$(E) ECO_DIR=$(E) PICTURE_START=$(B)/11_eco.def QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  eco/picture.tcl > $(E)/eco_cells.picture.log 2>&1
eco-pictures: $(E)/11_eco.png $(E)/eco_cells.png
.PHONY: eco-pictures
