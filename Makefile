include tools/tools.mk tools/equiv.mk

TOP := sungari
B := build/flow

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/sungari_func.sdc
SDC_SOURCED ?= $(wildcard constraints/sungari_board.sdc)

# the layout is built for the 155.52 MHz grade, and signed off at both grades
export CORE_PERIOD ?= 6.4300

# kit views, the same files that sign-off reads
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export PAD_LEFS := $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef
export MACRO_LEFS := $(SRAM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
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
# the derivative's core from the plan's estimate at 56% (design plan, section Release 3.0, Outline estimate), on the
# site and row grid
export CORE_WIDTH := 2528.64
export CORE_HEIGHT := 2528.82
export CHANNEL := 110
export HALO := 10

# placement settings
export PLACE_DENSITY := 0.75
# spare groups: lattice radius and the reach aimed at, both in um, and the channel groups' distances from the core edge
export SPARE_RADIUS := 190
export SPARE_BOUND := 192
export SPARE_CHANNEL_OFFSETS := 150 330 560 700
export SCAN_CHAINS := 4
# the request registers of ing_proc and the return registers of egr_sched and mgmt, held in a region at the band's
# middle at this density
export SPINE_REGISTERS := *u_egr_sched.entry_data* *u_egr_sched.entry_last* *u_egr_sched.mq_dequeue_* \
  *u_egr_sched.discard_dequeue_next* *u_mgmt.return_data* *u_mgmt.return_valid* *u_ing_proc.req_valid* \
  *u_ing_proc.req_bank* *u_ing_proc.req_addr* *u_ing_proc.req_wdata* *u_ing_proc.req_link*
export SPINE_DENSITY := 0.5

# equivalence settings, with scan and the test clocks held off
export EQUIV_CLOCKS := core_clk ing_clk
export EQUIV_CONSTANTS := scan_en: 0, test_mode: 0

SYNTH_NETLIST := $(B)/synth/$(TOP).v

# run time of each stage, appended to one file
timed = /usr/bin/time -a -o $(B)/runtimes.txt -f '$(1): %e s, %M kB'

.PHONY: synth floorplan place pictures cts route eco gds equiv early check-floorplan bench bench-116 ci clean FORCE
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
SETTINGS_synth = $(TOP) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(THREADS) $(RTL_FILES) $(CORE_PERIOD)

$(B)/synth.hash: $(RTL_FILES)
$(SYNTH_NETLIST): $(B)/synth.hash
	rm -rf $(B)/synth && mkdir -p $(B)/synth
	$(call timed,synth) $(call synth_run,$(B)/synth/synth)
	python3 flow/cell_report.py $(SYNTH_NETLIST) $(SLOW_LIBS) > $(B)/synth/cells.rpt
	cat $(B)/synth/cells.rpt

# layout stages: each reads the database of the one before
define stage
INPUTS_$(1) = flow/$(2).tcl flow/setup.tcl $(3) $(SDC_FUNC) $(SDC_SOURCED) $(KIT_VIEWS) tools/tools.mk $(wildcard tools/hooks/*.tcl)
SETTINGS_$(1) = $(4) $(THREADS) $(CORE_PERIOD)
$(B)/$(1).hash: $(3)
$(B)/$(1).odb: $(B)/$(1).hash
	$$(call timed,$(1)) $$(call layout_run,flow/$(2).tcl,$(B)/$(1))
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_NETLIST),$(UTILIZATION) $(GROWTH) $(SPINE_MIN) $(CORE_WIDTH) $(CORE_HEIGHT)))
$(eval $(call stage,2_pads,pads,$(B)/1_floorplan.odb))
$(eval $(call stage,3_macros,macros,$(B)/2_pads.odb,$(CHANNEL) $(HALO)))
$(eval $(call stage,4_scan,scan_insert,$(B)/3_macros.odb))
$(eval $(call stage,5_pdn,pdn,$(B)/4_scan.odb,$(HALO)))
$(eval $(call stage,6_global,place,$(B)/5_pdn.odb flow/spares.tcl,$(PLACE_DENSITY) $(SPARE_RADIUS) $(SPARE_BOUND) $(SPARE_CHANNEL_OFFSETS) $(HALO) $(SPINE_REGISTERS) $(SPINE_DENSITY)))
$(eval $(call stage,7_stitch,scan_stitch,$(B)/6_global.odb,$(SCAN_CHAINS)))
$(eval $(call stage,8_place,detail_place,$(B)/7_stitch.odb flow/spares.tcl,$(SPARE_BOUND)))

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
  $(SRAM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
# planned lead of each memory's clock at the slow corner, by instance (design plan, section Memory clock lead)
export MACRO_CLOCK_EARLY := *u_xbar.* 2.75 *u_conn.* 1.70 *u_repl.* 1.60
export MACRO_CLOCK_GATE := sg13g2_slgcp_1
export ROOT_DELAY_CELL := sg13g2_dlygate4sd1_1
export FORWARD_CLOCK_DELAY_CELLS := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export EARLY_SINK_BUFFER := sg13g2_buf_8
# latest arrival of the shift clock's tap after the fabric clock at the clock multiplexer, release 2.3's
export SHIFT_TAP_LATENESS := 1.15
export CLOCK_TREE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# skew bound of the register trees, so that the fabric port registers keep to their mean on the larger die
export CLOCK_MAX_SKEW := 0.15
export PORT_SKEW_AIM := 0.1
export HOLD_MARGIN := 0.1
export RECOVER_SETUP_MARGIN := 0.15
export ELECTRICAL_MARGIN := 25
export ECO_ELECTRICAL_MARGIN := 15
export ECO_HOLD_MARGIN := 0.05
export ECO_SETUP_MARGIN := 0.15
export DIODE_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 30
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
export LAYER_MAP := $(PLATFORM)/sg13g2.map
export GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(SRAM)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export PICTURE_RESOLUTION := 5.0

$(eval $(call stage,9_cts,cts,$(B)/8_place.odb flow/scenes.tcl flow/clock_paths.tcl $(SDC_SHIFT),$(MACRO_CLOCK_EARLY) $(MACRO_CLOCK_GATE) $(SHIFT_TAP_LATENESS) $(CLOCK_MAX_SKEW) $(ROOT_DELAY_CELL) $(FORWARD_CLOCK_DELAY_CELLS) $(EARLY_SINK_BUFFER) $(CLOCK_TREE_BUFFERS) $(PORT_SKEW_AIM) $(HOLD_MARGIN) $(RECOVER_SETUP_MARGIN)))
$(eval $(call stage,10_grt,global_route,$(B)/9_cts.odb flow/scenes.tcl $(SDC_SHIFT),$(DIODE_CELL) $(ANTENNA_MARGIN) $(HOLD_MARGIN) $(ELECTRICAL_MARGIN)))
$(eval $(call stage,11_route,route,$(B)/10_grt.odb flow/scenes.tcl $(SDC_SHIFT),$(FILL_CELLS)))
# spare pins as routed: obstructions over every spare pin and the nets too close to one, for the routing ECO
export SPARE_CLEARANCE := $(B)/11_route.spares.tcl
$(SPARE_CLEARANCE): $(B)/11_route.odb flow/spare_clearance.py flow/check_floorplan.py
	python3 flow/spare_clearance.py obstructions $(B)/11_route.def $@

$(eval $(call stage,11_eco,eco,$(B)/11_route.odb flow/scenes.tcl flow/unrouted.tcl flow/clock_paths.tcl flow/spares.tcl flow/spare_clearance.py $(SPARE_CLEARANCE) $(SDC_SHIFT),$(ECO_ELECTRICAL_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(PORT_SKEW_AIM) $(FILL_CELLS)))

# final DEF, netlist and GDS (seal ring, bond pads, metal fill)
INPUTS_12_finish = flow/finish.tcl flow/gds.tcl flow/setup.tcl flow/stream_gds.py flow/fill.py $(B)/11_eco.odb $(KIT_VIEWS) $(GDS_FILES) $(LAYER_MAP) tools/tools.mk
SETTINGS_12_finish = $(FILL_CELLS)
$(B)/12_finish.hash: $(B)/11_eco.odb
$(B)/final/$(TOP).gds: $(B)/12_finish.hash
	$(call timed,12_finish) $(call layout_run,flow/finish.tcl,$(B)/12_finish)
$(B)/11_eco.png: $(B)/11_eco.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=11_eco openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(B)/11_eco.picture.log 2>&1

# the spare groups: a picture and the table of the integration notes, from the final DEF
$(B)/spares.png: $(B)/final/$(TOP).gds flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/spare_picture.tcl > $(B)/spares.picture.log 2>&1
spare-table:
	python3 flow/check_floorplan.py $(B)/final/$(TOP).def flow/setup.tcl --pending signoff/pending \
	  --spare-table doc/spare_table.rst
.PHONY: spare-table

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
gds: $(B)/final/$(TOP).gds $(B)/11_eco.png $(B)/spares.png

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
	signoff run signoff/sungari_1k_155.toml -j $(SIGNOFF_CORES) --early $(B)/8_place.def --out build/signoff/early

early-116: $(B)/8_place.odb
	signoff run signoff/sungari_1k.toml -j $(SIGNOFF_CORES) --early $(B)/8_place.def --out build/signoff/early_116

FLOORPLAN_DEF ?= $(B)/8_place.def
# the pending list may hold open a miss of the routed layout, and a row with nothing under it fails there
FLOORPLAN_PENDING ?=
# on the final DEF the check also holds the spare pins clear and a clock leaf in reach of each register's spare
FLOORPLAN_ROUTED ?=
check-floorplan: $(B)/8_place.odb
	python3 flow/check_floorplan.py $(FLOORPLAN_DEF) flow/setup.tcl $(FLOORPLAN_PENDING) $(FLOORPLAN_ROUTED)

# area of each class of cell at each stage
AREA_STAGES := 1_floorplan 5_pdn 7_stitch 9_cts 10_grt 11_eco
area-account: $(B)/11_eco.odb
	python3 flow/area_account.py $(foreach stage,$(AREA_STAGES),$(B)/$(stage).def)
.PHONY: area-account

# package pin table from the routed DEF, which this target does not rebuild
PACKAGE_DEF ?= $(B)/final/$(TOP).def
package-table: $(PACKAGE_DEF)
	python3 flow/package_table.py $< --out doc/package.rst

# the pin table of the routed DEF, lead for lead the committed one, which release 1.1's layout gave
PACKAGE_RECORD ?= doc/package.rst
package-check: $(PACKAGE_DEF)
	@mkdir -p $(CHECKS)
	cp doc/package.rst $(CHECKS)/package.rst
	python3 flow/package_table.py $< --out $(CHECKS)/package.rst
	grep -v '^.. generated by' $(PACKAGE_RECORD) > $(CHECKS)/package.record
	grep -v '^.. generated by' $(CHECKS)/package.rst > $(CHECKS)/package.built
	diff $(CHECKS)/package.record $(CHECKS)/package.built || { echo "package-check: the pin table of $< differs from $(PACKAGE_RECORD)"; exit 1; }
	@echo "package-check: the pin table of $< equals $(PACKAGE_RECORD)"

bench:
	signoff run signoff/sungari_1k_155.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the bench again at the 116.64 MHz grade's period
bench-116:
	signoff run signoff/sungari_1k.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_116

# cheap steps first, and the layout checks only on a placement that was made
CI_STEPS := bench bench-116 mutant-proofs reset-xcheck bench-xstate leaf-pins leaf-setup place check-floorplan scan-shift-placed early early-116 equiv
ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if [ $$step != bench ] && [ $$step != bench-116 ] && [ $$step != place ] && [ $$placed = no ]; then \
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
BANK_ODB ?= $(BANK_STAGE).odb
BANK_SLOW_SPEF ?= $(BANK_STAGE).timing_slow.spef
BANK_FAST_SPEF ?= $(BANK_STAGE).timing_fast.spef
BANK_LOG ?= build/signoff/bench/bench/run.test=latency.log
BANK_RECORD ?= runs/bank_table_1k_155.rst
BANK_PERIOD ?= $(CORE_PERIOD)
CHECKS ?= build/checks
ANTENNA_GDS ?= $(B)/final/$(TOP).gds

.PHONY: scan-shift scan-shift-placed reset-xcheck bench-xstate leaf-pins leaf-setup antenna-strict bank-table checks \
  check-cases route-cases package-check

scan-shift:
	python3 checks/scan_shift.py $(SCAN_NETLIST) $(SCAN_STITCH) --work $(CHECKS)/scan_shift

RESET_RTL ?= rtl
reset-xcheck:
	python3 checks/reset_xcheck.py --rtl $(RESET_RTL) --work $(CHECKS)/reset_xcheck

# every bench test in four states, where the flops start unknown
XSTATE_DESIGN ?= design_1k_155.json
bench-xstate:
	python3 checks/bench_xstate.py --design $(XSTATE_DESIGN) --work $(CHECKS)/bench_xstate

# the leaf tables' pins through the bench's leaf_reset test, at the core period of both grades
LEAF_RTL ?= rtl
leaf-pins:
	python3 checks/leaf_pins.py --rtl $(LEAF_RTL) --design design_1k_155.json --design design_1k.json \
	  --work $(CHECKS)/leaf_pins

# the leaf words through rst_n placed 0.05 ns before each edge of a leaf write, with the setup windows of the
# registers between mgmt and the leaf tables modeled
leaf-setup:
	python3 checks/leaf_setup.py --rtl $(LEAF_RTL) --design design_1k_155.json --design design_1k.json \
	  --work $(CHECKS)/leaf_setup

# the kit's antenna deck made stricter, on the filled GDS (about half an hour on one core)
antenna-strict: $(ANTENNA_GDS)
	python3 checks/antenna_strict.py $< $(TOP) --work $(CHECKS)/antenna_strict

# the chains as stitched at placement, for CI
scan-shift-placed: $(B)/8_place.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B)/8_place.v

# the table is made in the build folder and copied to the run records only once it passes
INPUTS_bank_table = checks/bank_table.py checks/common.py checks/bank_timing.tcl flow/scenes.tcl flow/setup.tcl \
  $(BANK_ODB) $(BANK_SLOW_SPEF) $(BANK_FAST_SPEF) $(BANK_LOG) $(SDC_FUNC) $(SDC_SHIFT) \
  $(SLOW_LIBS) $(FAST_LIBS) tools/layout.sh
SETTINGS_bank_table = $(BANK_ODB) $(BANK_SLOW_SPEF) $(BANK_FAST_SPEF) $(BANK_LOG) $(BANK_PERIOD)
$(CHECKS)/bank_table.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_bank_table)'; sha256sum $(INPUTS_bank_table) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "bank_table inputs changed"; fi
$(CHECKS)/bank_table.rst: $(CHECKS)/bank_table.hash
	env CORE_PERIOD=$(BANK_PERIOD) python3 checks/bank_table.py $(BANK_ODB) $(BANK_SLOW_SPEF) $(BANK_FAST_SPEF) \
	  '$(BANK_LOG)' --out $@ --work $(CHECKS)/bank_table
bank-table: $(CHECKS)/bank_table.rst
	cp $< $(BANK_RECORD)

checks: scan-shift reset-xcheck bench-xstate leaf-pins leaf-setup bank-table

# proofs that surviving mutants of the sign-off command's draw change no output, each seen to fail with a wrong
# invariant (runs/r55_freeze.rst, section Mutants)
MUTANT_PROOFS := build/mutant_proofs
.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(MUTANT_PROOFS) && mkdir -p $(MUTANT_PROOFS)
	python3 tests/mutants/formal_copy.py rtl/mgmt_slot_queue.sv tests/mutants/queue_entry3.svh \
	  $(MUTANT_PROOFS)/queue_formal.sv
	cp tests/mutants/queue_entry3.sby $(MUTANT_PROOFS)/
	cd $(MUTANT_PROOFS) && { sby -f queue_entry3.sby prove > queue_entry3.log || { tail -n 5 queue_entry3.log; exit 1; }; } \
	  && tail -n 1 queue_entry3.log
	cd $(MUTANT_PROOFS) && $(CURDIR)/tests/cases/expect_fail.sh 'failed assertion' sby -f queue_entry3.sby wrong

# each check must fail on its bad input, naming the fault
check-cases:
	python3 tests/cases/pads_swapped.py $(B)/8_place.def $(CHECKS)/cases/pads_swapped.def
	tests/cases/expect_fail.sh 'ing_data[11] (lead 10) and ing_data[10] (lead 11) are swapped' \
	  python3 flow/check_floorplan.py $(CHECKS)/cases/pads_swapped.def flow/setup.tcl
	python3 tests/cases/spares_broken.py $(B)/8_place.def $(CHECKS)/cases/spares_broken.def
	tests/cases/expect_fail.sh 'spare_0_nand2_0/A is on rst_n' python3 flow/check_floorplan.py \
	  $(CHECKS)/cases/spares_broken.def flow/setup.tcl
	tests/cases/expect_fail.sh 'spare_1 lacks flop_0' python3 flow/check_floorplan.py $(CHECKS)/cases/spares_broken.def \
	  flow/setup.tcl
	python3 tests/cases/spare_clock_broken.py $(B)/final/$(TOP).def $(CHECKS)/cases/spare_clock_broken.def
	tests/cases/expect_fail.sh 'spare_2_flop_0/CLK is on' python3 flow/check_floorplan.py \
	  $(CHECKS)/cases/spare_clock_broken.def flow/setup.tcl --routed
	tests/cases/expect_fail.sh 'registers have no leaf of a gate on their clock path' python3 flow/check_floorplan.py \
	  $(CHECKS)/cases/spare_clock_broken.def flow/setup.tcl --routed
	python3 tests/cases/spare_clearance_broken.py $(B)/final/$(TOP).def $(CHECKS)/cases/spare_clearance_broken.def
	tests/cases/expect_fail.sh 'spare_1_nand2_0/A: Metal2 _00001_' python3 flow/spare_clearance.py check --all \
	  $(CHECKS)/cases/spare_clearance_broken.def
	tests/cases/expect_fail.sh 'spare_0_inv_0/Y: Metal2 _00001_' python3 flow/check_floorplan.py \
	  $(CHECKS)/cases/spare_clearance_broken.def flow/setup.tcl --routed
	tests/cases/expect_fail.sh 'cannot check, the DEF has no routed wiring' python3 flow/spare_clearance.py check \
	  $(B)/8_place.def
	python3 tests/cases/spare_reconnected.py $(B)/final/$(TOP).def tests/cases/spare_change.txt \
	  $(CHECKS)/cases/spare_unlisted.def --unlisted spare_3_nand2_0 B 'u_core.u_ing_rx.capture_data\[3\]'
	tests/cases/expect_fail.sh 'spare_3_nand2_0/B is on u_core.u_ing_rx.capture_data[3], not on a tie cell' \
	  python3 flow/check_floorplan.py $(CHECKS)/cases/spare_unlisted.def flow/setup.tcl --routed \
	  --change tests/cases/spare_change.txt
	tests/cases/expect_fail.sh 'spare_3_nand2_0/A is on spare_3_high0, where the change list puts it on' \
	  python3 flow/check_floorplan.py $(B)/final/$(TOP).def flow/setup.tcl --change tests/cases/spare_change.txt
	tests/cases/expect_fail.sh 'spare_3_nand2_0/A is on spare_3_high0, where the change list puts it on' \
	  python3 flow/spare_clearance.py check --change tests/cases/spare_change.txt $(B)/final/$(TOP).def
	python3 tests/cases/scan_chain_broken.py $(SCAN_NETLIST) $(CHECKS)/cases/scan_cut.v
	tests/cases/expect_fail.sh 'chain 2 FAILS' python3 checks/scan_shift.py $(CHECKS)/cases/scan_cut.v $(SCAN_STITCH) \
	  --work $(CHECKS)/cases/scan_cut
	python3 tests/cases/reset_removed.py $(CHECKS)/cases/rtl_reset_removed
	tests/cases/expect_fail.sh 'ing_ready unknown' python3 checks/reset_xcheck.py --rtl $(CHECKS)/cases/rtl_reset_removed \
	  --work $(CHECKS)/cases/reset_removed
	python3 tests/cases/leaf_clear_async.py $(CHECKS)/cases/rtl_leaf_clear_async
	tests/cases/expect_fail.sh 'off the rising edges of A_CLK' python3 checks/leaf_pins.py \
	  --rtl $(CHECKS)/cases/rtl_leaf_clear_async --work $(CHECKS)/cases/leaf_clear_async
	python3 tests/cases/leaf_write_ungated.py $(CHECKS)/cases/rtl_leaf_write_ungated
	tests/cases/expect_fail.sh 'leaves written that the cell did not name' python3 checks/leaf_setup.py \
	  --rtl $(CHECKS)/cases/rtl_leaf_write_ungated --work $(CHECKS)/cases/leaf_write_ungated
	python3 tests/cases/bench_start_low.py $(CHECKS)/cases/tb_start_low
	tests/cases/expect_fail.sh 'assertion failed' python3 checks/bench_xstate.py --tb $(CHECKS)/cases/tb_start_low \
	  --work $(CHECKS)/cases/bench_start_low
	for case in plate late_diode; do \
	  klayout -zz -r tests/cases/antenna_planted.py -rd case=$$case -rd out=$(CHECKS)/cases/antenna_$$case.gds && \
	  tests/cases/expect_fail.sh 'antenna markers' python3 checks/antenna_strict.py $(CHECKS)/cases/antenna_$$case.gds \
	    planted --work $(CHECKS)/cases/antenna_$$case || exit 1; \
	done
	tests/cases/expect_fail.sh 'no read latency for bank 5' python3 checks/bank_table.py $(BANK_STAGE).odb \
	  $(BANK_STAGE).timing_slow.spef $(BANK_STAGE).timing_fast.spef tests/cases/latency_bank_missing.log \
	  --out $(CHECKS)/cases/bank_table.rst --work $(CHECKS)/cases/bank_table
	tests/cases/expect_fail.sh 'no-such-check not run' $(MAKE) --no-print-directory signoff-checks \
	  SIGNOFF_CHECKS=no-such-check
	@echo "listed miss: the antenna check on a 200 um square cut out of release 2.2's core, which gives no marker"
	-klayout -zz -r tests/cases/antenna_clip.py -rd gds=$(B)/final/$(TOP).gds -rd out=$(CHECKS)/cases/antenna_clip.gds
	-tests/cases/expect_fail.sh 'antenna markers' python3 checks/antenna_strict.py $(CHECKS)/cases/antenna_clip.gds clip \
	  --work $(CHECKS)/cases/antenna_clip

# the pin table check on a record with one bond pad moved by 1 um
check-cases: package-cases
package-cases: $(PACKAGE_DEF)
	@mkdir -p $(CHECKS)/cases
	sed 's/105.0   2881.0/105.0   2882.0/' doc/package.rst > $(CHECKS)/cases/package.rst
	tests/cases/expect_fail.sh 'differs from' $(MAKE) --no-print-directory package-check PACKAGE_RECORD=$(CHECKS)/cases/package.rst \
	  CHECKS=$(CHECKS)/cases/package
.PHONY: package-cases

# the routing ECO's unrouted-net check on its database, less the wires of one register's net
check-cases: route-cases
route-cases: $(B)/11_eco.odb
	@mkdir -p $(CHECKS)/cases
	tests/cases/expect_fail.sh 'unrouted signal nets (1): u_core.u_egr_sched.a_valid' env CASE_DB=$(B)/11_eco.odb \
	  CASE_NET=u_core.u_egr_sched.a_valid LAYOUT_THREADS=$(THREADS) tools/layout.sh tests/cases/net_unwired.tcl \
	  $(CHECKS)/cases/net_unwired.log

# whole sign-off of the layout at both grades side by side, then the project's own checks at each grade. Any verdict
# but SIGNOFF PASS fails the target, because signoff also exits 0 on OPEN.
SIGNOFF_OUT ?= build/signoff/sungari_155
SIGNOFF_OUT_116 ?= build/signoff/sungari
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan package-check scan-shift reset-xcheck bench-xstate leaf-pins leaf-setup bank-table
GRADE_116 = CHECKS=build/checks/116 SIGNOFF_OUT=$(SIGNOFF_OUT_116) BANK_PERIOD=8.5734 XSTATE_DESIGN=design_1k.json \
  BANK_RECORD=runs/bank_table_1k_116.rst
# the sign-off command names a run by its plusargs, with ':' written as '_'
LATENCY_RUN ?= test=latency,workload_marking,clp_reset

verdict = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(1)/report.json

.PHONY: signoff signoff-checks
signoff: gds eco
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_OUT_116))
	@failed=; \
	$(call timed,signoff_155) signoff run signoff/sungari_1k_155.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1 & \
	$(call timed,signoff_116) signoff run signoff/sungari_1k.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT_116) > $(SIGNOFF_OUT_116).log 2>&1 & \
	wait; \
	echo "== 155.52 MHz grade"; cat $(SIGNOFF_OUT).log; \
	echo "== 116.64 MHz grade"; cat $(SIGNOFF_OUT_116).log; \
	$(call verdict,$(SIGNOFF_OUT)) || failed=signoff_155; \
	$(call verdict,$(SIGNOFF_OUT_116)) || failed="$$failed signoff_116"; \
	echo "== 155.52 MHz grade checks"; \
	$(MAKE) --no-print-directory signoff-checks FLOORPLAN_DEF=$(B)/final/$(TOP).def \
	  FLOORPLAN_PENDING='--pending signoff/pending' FLOORPLAN_ROUTED=--routed || failed="$$failed checks_155"; \
	echo "== 116.64 MHz grade checks"; \
	$(MAKE) --no-print-directory signoff-checks FLOORPLAN_DEF=$(B)/final/$(TOP).def \
	  FLOORPLAN_PENDING='--pending signoff/pending' FLOORPLAN_ROUTED=--routed $(GRADE_116) || failed="$$failed checks_116"; \
	if [ -n "$$failed" ]; then echo "signoff failed: $$failed"; exit 1; fi; \
	echo "signoff passed"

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
HANDOFF_FINAL ?= $(B)/final
H := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_COMPARED := slow fast
HANDOFF_MODES := func func_116 shift
export HANDOFF_SLOW_GRADE_PERIOD := 8.5734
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
SETTINGS_handoff_views = $(FILL_CELLS) $(HANDOFF_FINAL) $(HANDOFF_SLOW_GRADE_PERIOD)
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
  $(HANDOFF_FINAL)/$(TOP).odb $(H)/$(TOP)_func.sdc $(RCX_RULES) $(RC_SCRIPT) $(2) tools/tools.mk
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

# metal-only change on the release database: the change list's nets routed in a scratch session with every other
# net held, spliced into the release DEF, and written out as the finish stage does. The release's files are read by
# the recipes, never made, so that no flow stage runs again here.
export METAL_DIR ?= build/metal
export METAL_START ?= $(B)/final/$(TOP).def
METAL_RELEASE ?= $(B)/final
export METAL_GROUPS ?= $(B)/6_global.rpt
METAL_TRIAL := $(METAL_DIR)/trial.txt
export METAL_CHANGE ?= $(METAL_TRIAL)
export METAL_TRIAL_UNITS := u_core.u_ing_rx u_core.u_repl u_core.u_mgmt
METAL_FINAL := $(METAL_DIR)/final/$(TOP).gds
METAL_SIGNOFF ?= build/signoff/metal
METAL_CHECKS := metal-signoff metal-xor metal-slack metal-antenna
# The route's antenna check can take the gate-only ratios a margin (percent) below the kit's, on the layers and nets
# named or on all of them. A spare diode of a group that the change already uses is taken within METAL_DIODE_REACH
# (um) of the failing input, before a nearer one of another group.
export METAL_ANTENNA_MARGIN ?= 0
export METAL_ANTENNA_LAYERS ?=
export METAL_ANTENNA_NETS ?=
export METAL_DIODE_REACH ?= 50
# the highest layer that the changed nets take, so that the masks above it stay as the release's
export METAL_TOP_LAYER ?= Metal4

.PHONY: metal metal-trial metal-trial-checks metal-signoff metal-xor metal-slack metal-antenna metal-cases \
  metal-diode-case

# the trial's change: a register's net in each of three units far apart, cut by two spare inverters in series, and
# a register behind a unit clock gate copied into a spare flip-flop on a leaf net of that gate
$(METAL_TRIAL): $(METAL_START) $(METAL_GROUPS) flow/metal_pick.tcl flow/metal_common.tcl flow/clock_paths.tcl \
  flow/scenes.tcl
	@mkdir -p $(@D)
	env METAL_CHANGE=$@ $(call layout_run,flow/metal_pick.tcl,$(METAL_DIR)/pick)

$(METAL_DIR)/patched.def: $(METAL_CHANGE) $(METAL_START) flow/metal_change.tcl flow/metal_common.tcl
	@mkdir -p $(@D)
	$(call layout_run,flow/metal_change.tcl,$(METAL_DIR)/change)
# obstructions over the pins of the spare groups that the change leaves unused, for the route
export METAL_OBSTRUCTIONS := $(METAL_DIR)/obstructions.tcl
$(METAL_OBSTRUCTIONS): $(METAL_START) $(METAL_CHANGE) flow/spare_clearance.py flow/check_floorplan.py
	@mkdir -p $(@D)
	python3 flow/spare_clearance.py obstructions --change $(METAL_CHANGE) $(METAL_START) $@
# The route runs twice. The tie nets of the groups that the change uses go first, alone, since a used group's unused
# pins are on them. The changed signal nets follow on that result, with obstructions over every spare pin that the
# change leaves unused, those of the used groups included, less the new tie wiring.
METAL_ROUTE_DEPS := flow/metal_route.tcl flow/metal_common.tcl flow/unrouted.tcl flow/spares.tcl flow/setup.tcl \
  $(METAL_DIR)/top_layer.txt
$(METAL_DIR)/top_layer.txt: FORCE
	@mkdir -p $(@D)
	@echo $(METAL_TOP_LAYER) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(METAL_DIR)/ties/routed.def: $(METAL_DIR)/patched.def $(METAL_OBSTRUCTIONS) $(METAL_ROUTE_DEPS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(METAL_DIR)/patched.def $(@D)/patched.def
	grep -E '^spare_[0-9]+_(low|high)[01]$$' $(METAL_DIR)/change_nets.txt > $(@D)/change_nets.txt || true
	if [ -s $(@D)/change_nets.txt ]; then env METAL_DIR=$(@D) METAL_CHANGE_NETS=$(METAL_DIR)/change_nets.txt \
	  $(call layout_run,flow/metal_route.tcl,$(@D)/route); \
	else cp $(@D)/patched.def $@ && : > $(@D)/nets.txt && : > $(@D)/diodes.txt; fi
$(METAL_DIR)/signal/patched.def: $(METAL_DIR)/ties/routed.def flow/metal_splice.py
	mkdir -p $(@D)
	if [ -s $(METAL_DIR)/ties/nets.txt ]; then python3 flow/metal_splice.py $(METAL_DIR)/patched.def $< \
	  $(METAL_DIR)/ties/nets.txt $(METAL_DIR)/ties/diodes.txt $@; else cp $(METAL_DIR)/patched.def $@; fi
	grep -v -x -F -f $(METAL_DIR)/ties/nets.txt $(METAL_DIR)/change_nets.txt > $(@D)/change_nets.txt
$(METAL_DIR)/signal/obstructions.tcl: $(METAL_DIR)/signal/patched.def flow/spare_clearance.py flow/check_floorplan.py
	python3 flow/spare_clearance.py obstructions --cells-only --change $(METAL_CHANGE) $< $@
$(METAL_DIR)/signal/routed.def: $(METAL_DIR)/signal/patched.def $(METAL_DIR)/signal/obstructions.tcl $(METAL_ROUTE_DEPS)
	env METAL_DIR=$(@D) METAL_OBSTRUCTIONS=$(@D)/obstructions.tcl METAL_CHANGE_NETS=$(METAL_DIR)/change_nets.txt \
	  $(call layout_run,flow/metal_route.tcl,$(@D)/route)
$(METAL_DIR)/routed.def: $(METAL_DIR)/signal/routed.def
	cat $(METAL_DIR)/ties/route.rpt $(METAL_DIR)/signal/route.rpt > $(METAL_DIR)/route.rpt 2>/dev/null || \
	  cp $(METAL_DIR)/signal/route.rpt $(METAL_DIR)/route.rpt
	sort -u $(METAL_DIR)/ties/nets.txt $(METAL_DIR)/signal/nets.txt > $(METAL_DIR)/nets.txt
	cat $(METAL_DIR)/ties/diodes.txt $(METAL_DIR)/signal/diodes.txt > $(METAL_DIR)/diodes.txt
	cp $< $@
$(METAL_DIR)/nets.txt $(METAL_DIR)/diodes.txt: $(METAL_DIR)/routed.def
$(METAL_DIR)/spliced.def: $(METAL_DIR)/routed.def flow/metal_splice.py
	python3 flow/metal_splice.py $(METAL_DIR)/signal/patched.def $(METAL_DIR)/signal/routed.def \
	  $(METAL_DIR)/signal/nets.txt $(METAL_DIR)/signal/diodes.txt $@
$(METAL_FINAL): $(METAL_DIR)/spliced.def flow/metal_finish.tcl flow/gds.tcl flow/stream_gds.py flow/fill.py
	$(call layout_run,flow/metal_finish.tcl,$(METAL_DIR)/finish)

metal: $(METAL_FINAL)

metal-trial:
	$(MAKE) --no-print-directory metal METAL_CHANGE=$(METAL_TRIAL)

# sign-off of the changed layout against the release. The grade's goals also read the bench's figures and the die
# area, which only the bench and placement checks measure, so those two run as well.
METAL_SIGNOFF_ONLY := frozen,equiv,routing,antenna,slack,goals,placement,bench
metal-signoff: $(METAL_FINAL)
	@mkdir -p $(dir $(METAL_SIGNOFF))
	signoff run signoff/sungari_metal.toml --only $(METAL_SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(METAL_SIGNOFF) \
	  > $(METAL_SIGNOFF).log 2>&1 || { tail -n 30 $(METAL_SIGNOFF).log; exit 1; }
	tail -n 30 $(METAL_SIGNOFF).log

metal-xor: $(METAL_FINAL)
	python3 checks/base_layers_xor.py $(METAL_RELEASE)/$(TOP).gds $(METAL_FINAL) --threads $(SIGNOFF_CORES) \
	  --out $(METAL_DIR)/checks/xor.rpt

# every endpoint's slack, release against change, one corner and one grade a session, both modes in each
METAL_GRADES := 155:6.4300 116:8.5734
METAL_TABLES := $(foreach grade,$(METAL_GRADES),$(foreach corner,slow fast,$(foreach side,release changed,\
  $(METAL_DIR)/timing/$(side)_$(corner)_$(word 1,$(subst :, ,$(grade))).tsv)))
define metal_timing
$(METAL_DIR)/timing/$(1)_$(2)_$(3).tsv: $(5) checks/metal_timing.tcl flow/metal_common.tcl flow/scenes.tcl
	@mkdir -p $$(@D)
	env TIMING_CORNER=$(2) CORE_PERIOD=$(4) METAL_TIMING_DB=$(5) METAL_TIMING_TABLE=$$@ METAL_NETS=$(6) \
	  $$(call layout_run,checks/metal_timing.tcl,$(METAL_DIR)/timing/$(1)_$(2)_$(3))
endef
$(foreach grade,$(METAL_GRADES),$(foreach corner,slow fast,\
  $(eval $(call metal_timing,release,$(corner),$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade))),$(METAL_RELEASE)/$(TOP).odb,)) \
  $(eval $(call metal_timing,changed,$(corner),$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade))),$(METAL_DIR)/final/$(TOP).odb,$(METAL_DIR)/nets.txt))))
$(METAL_DIR)/final/$(TOP).odb: $(METAL_FINAL)

# each changed session compares its coupling with the release SPEF of its own corner and grade
$(foreach table,$(filter $(METAL_DIR)/timing/changed_%,$(METAL_TABLES)),\
  $(eval $(table): $(subst /changed_,/release_,$(table))))
metal-slack: $(METAL_TABLES)
	python3 checks/metal_slack.py $(METAL_DIR)/timing --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) \
	  --out $(METAL_DIR)/checks/slack.rpt

metal-antenna: $(METAL_FINAL)
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(METAL_FINAL) CHECKS=$(METAL_DIR)/checks

metal-trial-checks: $(METAL_FINAL)
	@failed=; \
	for check in $(METAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal checks failed:$$failed"; exit 1; fi; \
	echo "metal checks passed: $(METAL_CHECKS)"

# each metal check on a bad input: one Activ fill square moved, a missing GDS, one endpoint's slack lowered by 10 ps,
# one hold of a changed clock net's sink under the hold margin, one coupling-changed setup 10 ps under the setup margin,
# one coupling-changed setup moved by 5 ps to below zero, and one data input lowered by 6 ps below a coupled clock net
# where its register's clock arrival held
METAL_CASES := $(CHECKS)/cases/metal
check-cases: metal-cases
metal-cases: $(METAL_FINAL) $(METAL_TABLES)
	@mkdir -p $(METAL_CASES)
	python3 tests/cases/base_layer_moved.py $(METAL_FINAL) $(METAL_CASES)/moved.gds
	tests/cases/expect_fail.sh 'layer 1/22 differs' python3 checks/base_layers_xor.py $(METAL_RELEASE)/$(TOP).gds \
	  $(METAL_CASES)/moved.gds --threads $(SIGNOFF_CORES)
	tests/cases/expect_fail.sh 'cannot be read' python3 checks/base_layers_xor.py $(METAL_RELEASE)/$(TOP).gds \
	  $(METAL_CASES)/missing.gds
	python3 tests/cases/slack_shifted.py $(METAL_DIR)/timing $(METAL_CASES)/timing
	tests/cases/expect_fail.sh 'moved more than 5 ps' python3 checks/metal_slack.py $(METAL_CASES)/timing
	python3 tests/cases/clock_hold_lowered.py $(METAL_DIR)/timing $(METAL_CASES)/clock_timing
	tests/cases/expect_fail.sh "changed clock nets' sinks below 0.050 ns" python3 checks/metal_slack.py \
	  $(METAL_CASES)/clock_timing --hold-margin $(ECO_HOLD_MARGIN)
	python3 tests/cases/coupled_lowered.py $(METAL_DIR)/timing $(METAL_CASES)/coupled_timing $(ECO_SETUP_MARGIN)
	tests/cases/expect_fail.sh 'coupling-changed endpoints below 0.150 ns' python3 checks/metal_slack.py \
	  $(METAL_CASES)/coupled_timing --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN)
	python3 tests/cases/coupled_negative.py $(METAL_DIR)/timing $(METAL_CASES)/coupled_negative
	tests/cases/expect_fail.sh 'coupling-changed endpoints below 0 ns within 5 ps' python3 checks/metal_slack.py \
	  $(METAL_CASES)/coupled_negative --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN)
	python3 tests/cases/clock_arrival_held.py $(METAL_DIR)/timing $(METAL_CASES)/arrival_held
	tests/cases/expect_fail.sh 'moved more than 5 ps' python3 checks/metal_slack.py $(METAL_CASES)/arrival_held \
	  --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN)

# The diode path, forced by an antenna margin on the two long nets of a change list of its own. Each net has its one
# gate input at the far end, one beside a diode of a group that the change uses and one beside a diode of a group
# that it does not use. The trial's change list at a margin on every changed net is the case of the three-round
# limit, because spare diodes are too far from its short lower-layer wiring to cure it. The plain route, which
# joined no diode, is the bad input of the diode check.
METAL_DIODE_CASE := $(CHECKS)/cases/metal_diode
METAL_DIODE_LIMIT := $(CHECKS)/cases/metal_diode_limit
check-cases: metal-diode-case
metal-diode-case: $(METAL_DIR)/spliced.def
	$(MAKE) --no-print-directory $(METAL_DIODE_CASE)/spliced.def METAL_DIR=$(METAL_DIODE_CASE) \
	  METAL_CHANGE=tests/cases/diode_change.txt METAL_ANTENNA_MARGIN=99 \
	  METAL_ANTENNA_NETS="diode_detour spare_38_inv_1_Y"
	cat $(METAL_DIODE_CASE)/route.rpt
	python3 tests/cases/diode_joined.py $(METAL_DIODE_CASE)/signal --def $(METAL_DIODE_CASE)/spliced.def --lef $(CELL_LEF)
	tests/cases/expect_fail.sh 'no spare diode joined' python3 tests/cases/diode_joined.py $(METAL_DIR)/signal \
	  --def $(METAL_DIR)/spliced.def --lef $(CELL_LEF)
	@mkdir -p $(METAL_DIODE_LIMIT)
	cmp -s $(METAL_CHANGE) $(METAL_DIODE_LIMIT)/change.txt || cp $(METAL_CHANGE) $(METAL_DIODE_LIMIT)/change.txt
	tests/cases/expect_fail.sh 'after three rounds of spare diodes' sh -c '$(MAKE) --no-print-directory \
	  $(METAL_DIODE_LIMIT)/routed.def METAL_DIR=$(METAL_DIODE_LIMIT) METAL_CHANGE=$(METAL_DIODE_LIMIT)/change.txt \
	  METAL_ANTENNA_MARGIN=95.5 || { tail -q -n 3 $(METAL_DIODE_LIMIT)/*/route.log; exit 1; }'


# protocol models, outside CI
include model/model.mk
