include tools/tools.mk

DESIGN := tahr_trk
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
SHELL := /bin/bash

# The flow scripts read the build folder from the environment, so a trial layout can go elsewhere.
export FLOW_BUILD := $(BUILD)

# A plain make builds every hand-off view, from synthesis on.
.DEFAULT_GOAL := views

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_electrical.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_electrical.sdc
SETUP := flow/$(DESIGN)/setup.tcl
FLOW_COMMON := flow/lib/read.tcl flow/lib/save.tcl flow/lib/checks.tcl $(FUNC_SDC) tools/tools.mk

MEMORIES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(BUILD)/views/$(memory)_TT_1p8V_25C.lib)
MEMORY_LEFS := $(foreach memory,$(MEMORIES),$(BUILD)/views/$(memory).lef)
MEMORY_VIEWS := $(MEMORY_LIBS) $(MEMORY_LEFS)
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/2_floorplan.odb
SCAN_SWAP := $(BUILD)/3_scan_swap.odb
GLOBAL_PLACE := $(BUILD)/4_global_place.odb
SCAN_STITCH := $(BUILD)/5_scan_stitch.odb
DETAIL_PLACE := $(BUILD)/6_detail_place.odb
PLACED_TIMING := $(REPORTS)/6_placed_timing.rpt
CLOCK_TREE := $(BUILD)/7_clock_tree.odb
GLOBAL_ROUTE := $(BUILD)/8_global_route.odb
DETAIL_ROUTE := $(BUILD)/9_detail_route.odb
ECO := $(BUILD)/10_eco.odb
ANTENNA_ECO := $(BUILD)/11_antenna.odb
SLEW_ECO := $(BUILD)/12_slew_eco.odb
FINAL := $(BUILD)/final/$(DESIGN)
FINAL_DEF := $(FINAL).def
FINAL_GDS := $(FINAL).gds
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: synth floorplan place cts route eco slew-eco final gds views views-check views-check-selftest routed-check routed-check-selftest clock-check clock-check-func clock-check-shift clock-check-selftest clock-check-damaged signoff signoff-run power-sources power-sources-check equivalence check-floorplan check-floorplan-selftest flow-checks-selftest reset-state reset-state-selftest scan-flush scan-flush-selftest bench-carry mutant-proof mutant-proof-selftest mutant-93-proof mutant-93-proof-selftest early image routed-image ci-flow ci check-model check-bench scan-flush-routed power-breakdown power-breakdown-selftest memory-slack clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(DETAIL_PLACE) $(PLACED_TIMING)
cts: $(CLOCK_TREE)
route: $(DETAIL_ROUTE)
eco: $(ECO)
slew-eco: $(SLEW_ECO)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a stage
# reruns on a change of content and never on a date alone. Upstream stamps count as inputs. A stage
# counts only its own sections of the setup file, named in capitals there. Paths inside the build
# folder are written without it, so that a copy of the folder stays up to date.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|' > $@.new
	@awk -v sections='$(2)' 'BEGIN { count = split(sections, names, ":") } \
	  /^# [A-Z][A-Z ]*$$/ { keep = 0; for (i = 1; i <= count; i++) if (substr($$0, 3) == names[i]) keep = 1 } \
	  keep' $(SETUP) | sha256sum | sed 's|-$$|$(SETUP) [$(2)]|' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage runs the router's shell on one script, with its input and output named in the environment.
define stage
	@mkdir -p $(REPORTS) $(dir $(BUILD)/$(2))
	@start=$$(date +%s); \
	FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(1) FLOW_OUTPUT=$(BUILD)/$(2) FLOW_REPORTS=$(REPORTS) FLOW_MODE=$(or $(3),func) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -log $(BUILD)/$(2).log flow/lib/$(4).tcl > /dev/null 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(2).log; echo "$(2) failed, log in $(BUILD)/$(2).log"; exit 1; fi
endef

# MEMORY VIEWS
# Run-time copies of the memories' Liberty without their 0.04 ns slew limit on the address and mask
# pins, which no cell meets at the slow corner. The constraints hold those pins to their own limit.
$(BUILD)/views/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Copies of the memories' LEF with a gate area on every input pin, which the kit's LEF lacks. Without
# it the router's antenna check passes long nets into the memories that break the rule in the GDS.
$(BUILD)/views/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
$(STAMPS)/synth.sum: $(MEMORY_VIEWS) FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC) $(SLOW_LIB) $(MEMORY_VIEWS),PLATFORM:SYNTHESIS)

$(NETLIST): $(STAMPS)/synth.sum $(MEMORY_VIEWS)
	@mkdir -p $(@D) $(REPORTS)
	printf "%s\n" $(RTL) > $(BUILD)/synth/rtl.f
	rm -rf $(BUILD)/synth/stages
	@start=$$(date +%s); \
	$(SYNTH) $(BUILD)/synth/rtl.f constraints/$(DESIGN)_func.sdc $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1; status=$$?; \
	echo "synth: $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/synth/synth.log; exit 1; fi
	cat $(BUILD)/synth/unit_cells.rpt

# FLOORPLAN, PINS, TAPS AND POWER GRID
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call stamp,$< flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pin_order.tcl flow/$(DESIGN)/pdn.tcl $(FLOW_COMMON),PLATFORM:FLOORPLAN:POWER GRID:SIGNAL LAYERS)

$(FLOORPLAN): $(STAMPS)/floorplan.sum $(NETLIST)
	$(call stage,$(NETLIST),2_floorplan,,floorplan)

# SCAN FLOP SWAP
$(STAMPS)/scan_swap.sum: $(STAMPS)/floorplan.sum FORCE
	$(call stamp,$< flow/lib/scan_swap.tcl $(FLOW_COMMON),PLATFORM:SCAN)

$(SCAN_SWAP): $(STAMPS)/scan_swap.sum $(FLOORPLAN)
	$(call stage,$(FLOORPLAN),3_scan_swap,,scan_swap)

# GLOBAL PLACEMENT
$(STAMPS)/global_place.sum: $(STAMPS)/scan_swap.sum FORCE
	$(call stamp,$< flow/lib/global_place.tcl $(FLOW_COMMON),PLATFORM:PLACEMENT)

$(GLOBAL_PLACE): $(STAMPS)/global_place.sum $(SCAN_SWAP)
	$(call stage,$(SCAN_SWAP),4_global_place,,global_place)

# SCAN CHAIN STITCHING
$(STAMPS)/scan_stitch.sum: $(STAMPS)/global_place.sum FORCE
	$(call stamp,$< flow/lib/scan_stitch.tcl flow/lib/check_mode.tcl $(FLOW_COMMON) $(SHIFT_SDC),PLATFORM:SCAN:PLACEMENT)

$(SCAN_STITCH): $(STAMPS)/scan_stitch.sum $(GLOBAL_PLACE)
	$(call stage,$(GLOBAL_PLACE),5_scan_stitch,,scan_stitch)
	$(call stage,$(SCAN_STITCH),5_shift_check,shift,check_mode)

# DETAILED PLACEMENT
$(STAMPS)/detail_place.sum: $(STAMPS)/scan_stitch.sum FORCE
	$(call stamp,$< flow/lib/detail_place.tcl $(FLOW_COMMON),PLATFORM:PLACEMENT)

$(DETAIL_PLACE): $(STAMPS)/detail_place.sum $(SCAN_STITCH)
	$(call stage,$(SCAN_STITCH),6_detail_place,,detail_place)

# PLACED TIMING
$(STAMPS)/placed_timing.sum: $(STAMPS)/detail_place.sum FORCE
	$(call stamp,$< flow/lib/report.tcl $(FLOW_COMMON) $(SHIFT_SDC),PLATFORM)

$(PLACED_TIMING): $(STAMPS)/placed_timing.sum $(DETAIL_PLACE)
	$(call stage,$(DETAIL_PLACE),6_placed_timing,,report)
	$(call stage,$(DETAIL_PLACE),6_placed_timing_shift,shift,report)
	cat $(REPORTS)/6_placed_timing.summary

# CLOCK TREES
# The functional trees, the scan clock's feed in shift mode, then repair with the tree's own port
# budgets in both modes.
$(STAMPS)/clock_tree.sum: $(STAMPS)/detail_place.sum FORCE
	$(call stamp,$< flow/lib/clock_tree.tcl flow/lib/clock_gates.tcl flow/lib/clock_gate_balance.tcl flow/lib/scan_clock.tcl flow/lib/clock_balance.tcl flow/lib/clock_repair.tcl $(PNR_HOOKS) $(FLOW_COMMON) $(SHIFT_SDC),PLATFORM:PLACEMENT:CLOCK TREE)

$(CLOCK_TREE): $(STAMPS)/clock_tree.sum $(DETAIL_PLACE)
	$(call stage,$(DETAIL_PLACE),7_clock_tree_built,,clock_tree)
	$(call stage,$(BUILD)/7_clock_tree_built.odb,7_clock_gates,,clock_gate_balance)
	$(call stage,$(BUILD)/7_clock_gates.odb,7_scan_clock,shift,scan_clock)
	$(call stage,$(BUILD)/7_scan_clock.odb,7_shift_repair,shift,clock_repair)
	$(call stage,$(BUILD)/7_shift_repair.odb,7_clock_tree,,clock_repair)

# GLOBAL ROUTE
$(STAMPS)/global_route.sum: $(STAMPS)/clock_tree.sum FORCE
	$(call stamp,$< flow/lib/global_route.tcl $(FLOW_COMMON),PLATFORM:SIGNAL LAYERS:CLOCK TREE:ROUTING)

$(GLOBAL_ROUTE): $(STAMPS)/global_route.sum $(CLOCK_TREE)
	$(call stage,$(CLOCK_TREE),8_global_route,,global_route)

# DETAILED ROUTE
$(STAMPS)/detail_route.sum: $(STAMPS)/global_route.sum FORCE
	$(call stamp,$< flow/lib/detail_route.tcl $(FLOW_COMMON),PLATFORM:SIGNAL LAYERS:ROUTING)

$(DETAIL_ROUTE): $(STAMPS)/detail_route.sum $(GLOBAL_ROUTE)
	$(call stage,$(GLOBAL_ROUTE),9_detail_route,,detail_route)

# ROUTED REPAIR
# The gated branches, slew, setup and hold in functional mode, then the clock guard on the late
# branches of the functional trees, then the scan clock's balance and hold in shift mode, and antennas
# near their ratios, each on extracted wires, with the rows emptied of fill and the touched nets
# routed again. Functional mode comes first because its gate moves and the guard's edits change the
# domain means that the scan clock's balance matches.
$(STAMPS)/eco.sum: $(STAMPS)/detail_route.sum FORCE
	$(call stamp,$< flow/lib/eco.tcl flow/lib/clock_guard.tcl flow/lib/extract.tcl flow/lib/clock_balance.tcl flow/lib/clock_gates.tcl $(PNR_HOOKS) $(FLOW_COMMON) $(SHIFT_SDC),PLATFORM:SIGNAL LAYERS:CLOCK TREE:ROUTING)

$(ECO): $(STAMPS)/eco.sum $(DETAIL_ROUTE)
	$(call stage,$(DETAIL_ROUTE),10_eco_func,,eco)
	$(call stage,$(BUILD)/10_eco_func.odb,10_clock_guard,,clock_guard)
	@grep -E "^clock guard [a-z]+_clk: latest" $(BUILD)/10_clock_guard.log
	$(call stage,$(BUILD)/10_clock_guard.odb,10_eco,shift,eco)

# ANTENNA REPAIR
# OpenROAD's antenna check on the flow platform's LEF views, which sign-off runs, lists the nets that
# the router's own check passes, and each of their gate pins gets a diode. One diode was not enough on
# a long met4 net into the registers, so the check and the repair run a second round on the result.
$(STAMPS)/antenna_eco.sum: $(STAMPS)/eco.sum FORCE
	$(call stamp,$< flow/lib/antenna_eco.tcl scripts/antenna_nets.tcl $(FLOW_COMMON),PLATFORM:SIGNAL LAYERS:ROUTING)

define antenna_round
	FLOW_DESIGN=$(DESIGN) ANTENNA_DEF=$(BUILD)/$(1).def ANTENNA_REPORT=$(REPORTS)/$(1)_antennas_open.rpt \
	  ANTENNA_LIST=$(REPORTS)/antenna_nets.txt openroad -exit -no_init -no_splash -threads $(THREADS) \
	  scripts/antenna_nets.tcl > $(BUILD)/$(1)_antennas_open.log 2>&1 || { tail -5 $(BUILD)/$(1)_antennas_open.log; exit 1; }
	@grep "^antenna nets" $(BUILD)/$(1)_antennas_open.log
	@cp $(REPORTS)/antenna_nets.txt $(REPORTS)/antenna_nets_$(2).txt
	$(call stage,$(BUILD)/$(1).odb,$(3),,antenna_eco)
endef

$(ANTENNA_ECO): $(STAMPS)/antenna_eco.sum $(ECO)
	$(call antenna_round,10_eco,1,11_antenna_first)
	$(call antenna_round,11_antenna_first,2,11_antenna)

# SLEW ECO
# The nets that the timer's slew report finds within the routed repair's margin of the limit get their
# drivers one size up. Every other cell stays locked and only the resized drivers' nets are routed again.
$(STAMPS)/slew_eco.sum: $(STAMPS)/antenna_eco.sum FORCE
	$(call stamp,$< flow/lib/slew_eco.tcl flow/lib/extract.tcl $(FLOW_COMMON),PLATFORM:SIGNAL LAYERS:ROUTING:SLEW ECO)

$(SLEW_ECO): $(STAMPS)/slew_eco.sum $(ANTENNA_ECO)
	$(call stage,$(ANTENNA_ECO),12_slew_eco,,slew_eco)
	@grep -E "^slew eco: " $(BUILD)/12_slew_eco.log

# FINAL VIEWS AND ROUTED TIMING
$(STAMPS)/final.sum: $(STAMPS)/slew_eco.sum FORCE
	$(call stamp,$< flow/lib/final.tcl flow/lib/extract.tcl flow/lib/timing_summary.tcl $(FLOW_COMMON),PLATFORM)

# The open antenna check runs once more on the final layout, since the slew repair routes nets again,
# and a net that it still refuses stops the flow here rather than at sign-off.
$(FINAL_DEF): $(STAMPS)/final.sum $(SLEW_ECO)
	$(call stage,$(SLEW_ECO),final/$(DESIGN),,final)
	FLOW_DESIGN=$(DESIGN) ANTENNA_DEF=$@ ANTENNA_REPORT=$(REPORTS)/final_antennas_open.rpt \
	  ANTENNA_LIST=$(REPORTS)/antenna_nets_final.txt openroad -exit -no_init -no_splash -threads $(THREADS) \
	  scripts/antenna_nets.tcl > $(BUILD)/final_antennas_open.log 2>&1 || { tail -5 $(BUILD)/final_antennas_open.log; exit 1; }
	@grep "^antenna nets" $(BUILD)/final_antennas_open.log
	@grep -q "^antenna nets: 0$$" $(BUILD)/final_antennas_open.log || \
	  { cat $(REPORTS)/antenna_nets_final.txt; rm -f $@; echo "the open antenna check refuses these nets of the final layout"; exit 1; }

# GDS
# The routed DEF with the drawn layout of every cell and memory, merged by KLayout.
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --top $(DESIGN) \
	  --layer-map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(CELL_LIB)/techlef/sky130_fd_sc_hd__nom.tlef --lef $(CELL_LIB)/lef/sky130_fd_sc_hd.lef \
	  $(foreach lef,$(MEMORY_LEFS),--lef $(lef)) --gds $(CELL_LIB)/gds/sky130_fd_sc_hd.gds \
	  $(foreach memory,$(MEMORIES),--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(memory).gds) \
	  --out $@

# HAND-OFF VIEWS
# Every view that the integrator receives, from the routed database. The router's sessions, their logs
# and the constraints as read go to HANDOFF_WORK. Each timing model is written in a session with its
# own corner alone, from the functional constraints without driving cells.
VIEW_FINAL := $(FINAL)
VIEW_REPORTS := $(REPORTS)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_READ := flow/lib/handoff_read.tcl $(SETUP)

# A router session on the routed database and the final stage's parasitics: the output's base name,
# the script and more of its environment.
define handoff_session
	@mkdir -p $(dir $(1))
	@FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(VIEW_FINAL).odb FLOW_SPEF=$(VIEW_REPORTS)/$(DESIGN) FLOW_OUTPUT=$(1) $(3) \
	  $(PNR) -log $(1).log flow/lib/$(2).tcl > /dev/null 2>&1 || \
	  { tail -20 $(1).log; echo "$(notdir $(1)) failed, log in $(1).log"; exit 1; }
endef

views: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "views: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

$(HANDOFF)/$(DESIGN).gds: $(VIEW_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.spef: $(VIEW_FINAL).def
	@mkdir -p $(@D)
	cp $(VIEW_REPORTS)/$(DESIGN).$*.spef $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(VIEW_FINAL).def flow/lib/handoff_netlist.tcl
	$(call handoff_session,$(HANDOFF_WORK)/netlist,handoff_netlist)
	@mkdir -p $(HANDOFF)
	mv $(HANDOFF_WORK)/netlist.v $(HANDOFF)/$(DESIGN).v
	mv $(HANDOFF_WORK)/netlist.pg.v $(HANDOFF)/$(DESIGN).pg.v

# The router's abstract obstructs met5 over the whole block, its supply straps included. The script
# takes that obstruction off and checks the supply pins.
$(HANDOFF)/$(DESIGN).lef: $(VIEW_FINAL).def flow/lib/handoff_abstract.tcl scripts/handoff_lef.py
	$(call handoff_session,$(HANDOFF_WORK)/abstract,handoff_abstract)
	@mkdir -p $(@D)
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $@

# The project's constraints as read on the routed layout, and its clock arrivals, from which the port
# budgets take their reference registers.
$(HANDOFF_WORK)/project_%.tsv $(HANDOFF_WORK)/project_%.sdc: $(VIEW_FINAL).def $(FUNC_SDC) $(SHIFT_SDC) flow/lib/handoff_clocks.tcl \
  $(HANDOFF_READ)
	$(call handoff_session,$(HANDOFF_WORK)/project_$*,handoff_clocks,FLOW_MODE=$*)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/project_$(mode).tsv $(HANDOFF_WORK)/project_$(mode).sdc)

# Plain constraints of each mode, which must read back exactly as the project's own.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/project_%.tsv $(HANDOFF_WORK)/project_%.sdc scripts/handoff_sdc.py \
  scripts/compare_sdc.py flow/lib/handoff_sdc_check.tcl $(HANDOFF_READ)
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc constraints/$(DESIGN)_$*.sdc --clocks $< --layout $(VIEW_FINAL).odb --out $@
	$(call handoff_session,$(HANDOFF_WORK)/handoff_$*,handoff_sdc_check,FLOW_SDC=$@)
	python3 scripts/compare_sdc.py $(HANDOFF_WORK)/project_$*.sdc $(HANDOFF_WORK)/handoff_$*.sdc

$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF_WORK)/project_func.tsv scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc constraints/$(DESIGN)_func.sdc --clocks $< --layout $(VIEW_FINAL).odb \
	  --leave-out set_driving_cell --out $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/model_func.sdc $(VIEW_FINAL).def flow/lib/handoff_model.tcl $(HANDOFF_READ)
	$(call handoff_session,$(HANDOFF_WORK)/model_$*,handoff_model,FLOW_CORNERS=$* FLOW_SDC=$<)
	@mkdir -p $(@D)
	mv $(HANDOFF_WORK)/model_$*.lib $@

# The abstract against the routed layout: die size, and every port with its side, layer and shapes.
views-check: $(HANDOFF)/$(DESIGN).lef $(VIEW_FINAL).def
	python3 scripts/check_lef.py $(HANDOFF)/$(DESIGN).lef $(VIEW_FINAL).def

# A copy of the abstract with one ADC pin moved to the east edge and one AXI port dropped must fail on
# sides and ports, and functional constraints with one ADC budget cut must fail on port budgets.
views-check-selftest: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc $(VIEW_FINAL).def
	@mkdir -p $(HANDOFF_WORK)/selftest
	python3 scripts/damage_views.py lef $(HANDOFF)/$(DESIGN).lef $(HANDOFF_WORK)/selftest/damaged.lef
	@if python3 scripts/check_lef.py $(HANDOFF_WORK)/selftest/damaged.lef $(VIEW_FINAL).def > $(HANDOFF_WORK)/selftest/check_lef.log 2>&1; then \
	  cat $(HANDOFF_WORK)/selftest/check_lef.log; echo "views-check-selftest: the damaged abstract passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(HANDOFF_WORK)/selftest/check_lef.log
	@grep -q "^FAIL sides" $(HANDOFF_WORK)/selftest/check_lef.log && grep -q "^FAIL ports" $(HANDOFF_WORK)/selftest/check_lef.log || \
	  { echo "views-check-selftest: the damaged abstract failed for another reason"; exit 1; }
	@echo "views-check-selftest: the damaged abstract was refused"
	python3 scripts/damage_views.py sdc $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_WORK)/selftest/damaged_func.sdc
	$(call handoff_session,$(HANDOFF_WORK)/selftest/damaged_read,handoff_sdc_check,FLOW_SDC=$(HANDOFF_WORK)/selftest/damaged_func.sdc)
	@if python3 scripts/compare_sdc.py $(HANDOFF_WORK)/project_func.sdc $(HANDOFF_WORK)/selftest/damaged_read.sdc > $(HANDOFF_WORK)/selftest/compare.log 2>&1; then \
	  cat $(HANDOFF_WORK)/selftest/compare.log; echo "views-check-selftest: the damaged constraints passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(HANDOFF_WORK)/selftest/compare.log
	@grep -q "^FAIL port-budgets" $(HANDOFF_WORK)/selftest/compare.log || \
	  { echo "views-check-selftest: the damaged constraints failed for another reason"; exit 1; }
	@echo "views-check-selftest: the damaged constraints were refused"

# ROUTED LAYOUT CHECKS
# The floorplan check on the routed layout: utilization without fill and decap against its limit,
# memories, pins, routing layers and scan chains.
routed-check: $(FINAL_DEF)
	tclsh scripts/check_floorplan.tcl $(FINAL_DEF)

# A copy of the routed layout whose decap cells are counted as logic must fail on utilization.
routed-check-selftest: $(FINAL_DEF)
	@mkdir -p $(BUILD)/selftest
	sed -E 's/sky130_fd_sc_hd__decap_(3|4|6|8|12) /sky130_fd_sc_hd__dfxtp_1 /' $(FINAL_DEF) > $(BUILD)/selftest/decap_as_logic.def
	@if tclsh scripts/check_floorplan.tcl $(BUILD)/selftest/decap_as_logic.def > $(BUILD)/selftest/routed_check.log 2>&1; then \
	  cat $(BUILD)/selftest/routed_check.log; echo "routed-check-selftest: the damaged layout passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(BUILD)/selftest/routed_check.log
	@grep -q "^FAIL utilization" $(BUILD)/selftest/routed_check.log || \
	  { echo "routed-check-selftest: the damaged layout failed for another reason"; exit 1; }
	@echo "routed-check-selftest: the damaged layout was refused"

# Insertion delay, skew and port registers of every clock at both corners, in both modes, on the
# extracted routed layout.
CLOCK_CHECK_DB ?= $(FINAL).odb
define clock_check
	@mkdir -p $(REPORTS) $(BUILD)/clock_check
	@FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(1) FLOW_OUTPUT=$(BUILD)/clock_check/$(2) FLOW_REPORTS=$(3) FLOW_MODE=$(2) \
	  $(PNR) -log $(3)/clock_check_$(2).log scripts/clock_report.tcl > /dev/null 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(3)/clock_check_$(2).log; exit $$status
endef

clock-check: clock-check-func clock-check-shift

clock-check-func clock-check-shift: clock-check-%: $(FINAL_DEF)
	$(call clock_check,$(CLOCK_CHECK_DB),$*,$(REPORTS))

# A copy of the routed layout with one slow leaf buffer in the smp_clk tree must fail on smp_clk skew.
clock-check-selftest: $(FINAL_DEF)
	@mkdir -p $(BUILD)/selftest
	@FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$(BUILD)/selftest/slow_leaf.odb \
	  $(PNR) -log $(BUILD)/selftest/slow_leaf.log scripts/damage_clock_tree.tcl > /dev/null 2>&1 || \
	  { tail -5 $(BUILD)/selftest/slow_leaf.log; exit 1; }
	@grep "^damage" $(BUILD)/selftest/slow_leaf.log
	@if $(MAKE) --no-print-directory clock-check-damaged > $(BUILD)/selftest/clock_check.log 2>&1; then \
	  cat $(BUILD)/selftest/clock_check.log; echo "clock-check-selftest: the damaged tree passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(BUILD)/selftest/clock_check.log
	@grep -q "^FAIL smp_clk ss_100C_1v60 skew" $(BUILD)/selftest/clock_check.log || \
	  { echo "clock-check-selftest: the damaged tree failed for another reason"; exit 1; }
	@echo "clock-check-selftest: the damaged tree was refused"

clock-check-damaged:
	$(call clock_check,$(BUILD)/selftest/slow_leaf.odb,func,$(BUILD)/selftest)

# EQUIVALENCE
# The last netlist of the placement flow against the RTL, memories compared at their pins.
EQUIVALENCE_NETLIST ?= $(BUILD)/6_detail_place.v
equivalence: $(if $(filter $(BUILD)/6_detail_place.v,$(EQUIVALENCE_NETLIST)),$(DETAIL_PLACE),$(SCAN_STITCH))
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); \
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(BUILD)/synth/rtl.f $(BUILD)/synth/stages $(BUILD)/equivalence $(THREADS) \
	  $(SLOW_LIB) $(MEMORY_LIBS) > $(BUILD)/equivalence.log 2>&1; status=$$?; \
	echo "equivalence: $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	tail -5 $(BUILD)/equivalence.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: no proof for $(EQUIVALENCE_NETLIST) (exit $$status)"; exit 1; fi

# FLOORPLAN AND SCAN CHECK
CHECK_DEF ?= $(BUILD)/6_detail_place.def
check-floorplan: $(if $(filter $(BUILD)/6_detail_place.def,$(CHECK_DEF)),$(DETAIL_PLACE),$(SCAN_STITCH))
	tclsh scripts/check_floorplan.tcl $(CHECK_DEF)

# The check must refuse a copy of the placed layout with one memory turned R90, one ADC pin moved to
# the east edge and the ends of two chains of different domains swapped, each for its own reason.
# This target passes only if it does.
check-floorplan-selftest: $(DETAIL_PLACE)
	@mkdir -p $(BUILD)/selftest
	tclsh scripts/damage_def.tcl $(BUILD)/6_detail_place.def $(BUILD)/selftest/damaged.def
	@if tclsh scripts/check_floorplan.tcl $(BUILD)/selftest/damaged.def > $(BUILD)/selftest/check.log 2>&1; then \
	  cat $(BUILD)/selftest/check.log; echo "check-floorplan-selftest: the damaged layout passed"; exit 1; \
	fi
	@grep -E "^FAIL" $(BUILD)/selftest/check.log
	@grep -q "^FAIL orientation" $(BUILD)/selftest/check.log && grep -q "^FAIL pin-sides" $(BUILD)/selftest/check.log && \
	  grep -q "^FAIL scan-chains" $(BUILD)/selftest/check.log || \
	  { echo "check-floorplan-selftest: the damaged layout failed for another reason"; exit 1; }
	@echo "check-floorplan-selftest: the damaged layout was refused"

# The flow's own checks must refuse a constraint that matches nothing, an output without a delay,
# overlapping memories and a cell without its power pin, each made in a scratch session.
flow-checks-selftest: $(DETAIL_PLACE)
	@mkdir -p $(BUILD)/selftest
	@FLOW_DESIGN=$(DESIGN) FLOW_INPUT=$(DETAIL_PLACE) FLOW_OUTPUT=$(BUILD)/selftest/flow_checks FLOW_REPORTS=$(BUILD)/selftest \
	  $(PNR) -log $(BUILD)/selftest/flow_checks.log scripts/flow_checks_selftest.tcl > /dev/null 2>&1; status=$$?; \
	grep -E "^(refused|NOT REFUSED|flow checks)" $(BUILD)/selftest/flow_checks.log; \
	if [ $$status -ne 0 ]; then tail -5 $(BUILD)/selftest/flow_checks.log; exit 1; fi

# GATE PROOF
# Every unit with its register gates as wires against its release 1.1 RTL, and every flop behind a
# closed gate holding, so each register takes the same value in every cycle as in release 1.1. The
# self-test plants a gate whose enable misses a load condition, which must fail.
.PHONY: gate-proof gate-proof-selftest gate-report
gate-proof:
	bash scripts/gate_proof.sh $(BUILD)/gate_proof

gate-proof-selftest:
	bash scripts/gate_proof_selftest.sh $(BUILD)/gate_proof_selftest

# Clock gates and gated flops of each unit on the routed layout.
gate-report: $(FINAL_DEF)
	python3 scripts/gate_report.py $(FINAL_DEF) --out $(REPORTS)/gate_report.rst

# RESET STATE
# A four-state simulation of the RTL from X, in which no control output may be unknown once the
# resets have ended, and a copy with one reset removed that must fail.
reset-state:
	bash $(RESET_SIM) $(BUILD)/reset $(RTL) tests/reset/reset_state_tb.sv

reset-state-selftest:
	bash scripts/reset_state_selftest.sh $(BUILD)/reset_selftest

# GATE-LEVEL WORKLOAD
# The testbench's workload run on the RTL and on the routed netlist in zero delay, with a monitor
# bound into tahr_trk that fails on a root gate pulse of core_clk shorter than half its period and
# records every stop of smp_clk, and a monitor on each memory port that fails when its gate stops an
# access edge, the edge after an access or an edge in reset.
.PHONY: workload-rtl workload-netlist workload-rtl-selftest workload-netlist-selftest memory-gate-selftest
WORKLOAD_OUT ?= $(BUILD)/workload

$(FINAL).v: $(FINAL_DEF)

workload-rtl:
	bash scripts/workload_sim.sh $(GATE_SIM) $(WORKLOAD_OUT)/rtl tests/gate/root_gate_bind_rtl.sv \
	  --memory-gates tests/gate/memory_gate_bind_rtl.sv $(RTL)

workload-netlist: $(FINAL).v
	bash scripts/workload_sim.sh $(GATE_SIM) $(WORKLOAD_OUT)/netlist tests/gate/root_gate_bind_netlist.sv \
	  --memory-gates tests/gate/memory_gate_bind_netlist.sv $(FINAL).v

# Copies whose core_clk gate has no latch must fail on a short root pulse.
workload-rtl-selftest:
	bash scripts/gate_selftest.sh $(GATE_SIM) $(WORKLOAD_OUT)/rtl_selftest

workload-netlist-selftest: $(FINAL).v
	bash scripts/gate_selftest.sh $(GATE_SIM) $(WORKLOAD_OUT)/netlist_selftest $(FINAL).v

# A copy of the RTL whose memory gates drop the edge after an access must fail the memory gate monitor.
memory-gate-selftest:
	bash scripts/memory_gate_selftest.sh $(GATE_SIM) $(WORKLOAD_OUT)/memory_gate_selftest

# SCAN FLUSH
# A pattern shifted through every chain of the placed netlist must come out of scan_out after exactly
# the chain's length, and a copy with two chains broken must fail on those two alone.
scan-flush: $(DETAIL_PLACE)
	python3 scripts/scan_flush.py $(BUILD)/6_detail_place.v $(REPORTS)/scan_chains.rpt $(BUILD)/scan

scan-flush-routed: $(FINAL_DEF)
	python3 scripts/scan_flush.py $(FINAL).v $(REPORTS)/scan_chains.rpt $(BUILD)/scan_routed

scan-flush-selftest: $(DETAIL_PLACE)
	bash scripts/scan_flush_selftest.sh $(BUILD)/6_detail_place.v $(REPORTS)/scan_chains.rpt $(BUILD)/scan/selftest

# RESET CROSSINGS
# Every level that a lone reset can change at any point of the other domain's cycle must reach the
# flops of another reset through one flop only.
.PHONY: crossing-check crossing-check-selftest
crossing-check:
	python3 scripts/crossing_check.py $(BUILD)/crossing

# A block whose core takes a raw register-side request and the raw register reset into two flops
# must fail on both, and the same block with the request taken by one flop must pass.
crossing-check-selftest:
	@mkdir -p $(BUILD)/crossing_selftest
	@if python3 scripts/crossing_check.py $(BUILD)/crossing_selftest/bad --top crossing_bad \
	    --files tests/crossing/crossing_selftest.sv --no-exceptions > $(BUILD)/crossing_selftest/bad.log 2>&1; then \
	  cat $(BUILD)/crossing_selftest/bad.log; echo "crossing-check-selftest: the bad block passed"; exit 1; \
	fi
	@grep -E "^(VIOLATION|FAIL)" $(BUILD)/crossing_selftest/bad.log
	@grep -q "^VIOLATION flop u_registers.request " $(BUILD)/crossing_selftest/bad.log && \
	  grep -q "^VIOLATION reset net cfg_rst_n " $(BUILD)/crossing_selftest/bad.log && \
	  ! grep -q "^FAIL" $(BUILD)/crossing_selftest/bad.log || \
	  { echo "crossing-check-selftest: the bad block failed for another reason"; exit 1; }
	@echo "crossing-check-selftest: the bad block was refused"
	@python3 scripts/crossing_check.py $(BUILD)/crossing_selftest/good --top crossing_good \
	  --files tests/crossing/crossing_selftest.sv --no-exceptions > $(BUILD)/crossing_selftest/good.log 2>&1 || \
	  { cat $(BUILD)/crossing_selftest/good.log; echo "crossing-check-selftest: the good block failed"; exit 1; }
	@echo "crossing-check-selftest: the good block passed"

# SEQUENCE CARRY
# test=backpressure with the carry case of the test-pattern count, which needs 32,768 settled words
# after a front-end clear (8.7 ms simulated, about 30 s). No sign-off run passes the plusarg, so the
# release run takes it here.
bench-carry:
	BENCH_BUILD=$(BUILD)/bench_carry bash tb/run_bench.sh "+test=backpressure +sequence_carry=1"

# MUTANT PROOFS
# The ratio unit against copies patched with mutants 105 and 113 of the sign-off's control draw, ports
# compared from reset for any inputs, with an invariant of each mutant proved alongside. Each proof
# takes under 10 s, and CI runs them.
mutant-proof:
	bash scripts/mutant_proof.sh $(BUILD)/mutant_proof/105 105
	bash scripts/mutant_proof.sh $(BUILD)/mutant_proof/113 113

# A copy whose operand stage alone reads current_final inverted starts the rows on the wrong word, and
# a copy whose abort keeps the operand stage's valid and final flags writes the rows of an aborted
# point. Each must end in a counterexample at the ports. Each takes about 10 s.
mutant-proof-selftest:
	@mkdir -p $(BUILD)/mutant_proof_selftest
	@for case in "105 operand_flag_only" "113 abort_keeps_final"; do \
	  set -- $$case; \
	  log=$(BUILD)/mutant_proof_selftest/$$2.log; \
	  if bash scripts/mutant_proof.sh $(BUILD)/mutant_proof_selftest/$$2 $$1 tests/proofs/$$2.patch > $$log 2>&1; then \
	    cat $$log; echo "mutant-proof-selftest: the copy $$2 was proved"; exit 1; \
	  fi; \
	  grep -E "^(mutant|FAIL|Output)" $$log; \
	  grep -q "^FAIL ports differ" $$log || { echo "mutant-proof-selftest: the copy $$2 failed for another reason"; exit 1; }; \
	  echo "mutant-proof-selftest: the copy $$2 was refused"; \
	done

# MUTANT 93 PROOF
# The clock and reset unit against a copy patched with mutant 93 of the sign-off's control draw, every
# port compared on each step of a global clock with all clocks, resets and inputs free. It takes about
# 2 s.
mutant-93-proof:
	bash scripts/mutant_93_proof.sh $(BUILD)/mutant_93_proof

# A copy whose band_clear loses its reset as well must end in a counterexample at the ports.
mutant-93-proof-selftest:
	@mkdir -p $(BUILD)/mutant_93_proof_selftest
	@if bash scripts/mutant_93_proof.sh $(BUILD)/mutant_93_proof_selftest/run tests/proofs/band_clear_reset_missing.patch \
	    > $(BUILD)/mutant_93_proof_selftest/proof.log 2>&1; then \
	  cat $(BUILD)/mutant_93_proof_selftest/proof.log; echo "mutant-93-proof-selftest: the broken copy was proved"; exit 1; \
	fi
	@grep -E "^(mutant|FAIL|Output)" $(BUILD)/mutant_93_proof_selftest/proof.log
	@grep -q "^FAIL ports differ" $(BUILD)/mutant_93_proof_selftest/proof.log || \
	  { echo "mutant-93-proof-selftest: the broken copy failed for another reason"; exit 1; }
	@echo "mutant-93-proof-selftest: the broken copy was refused"

# EARLY SIGN-OFF
EARLY_DEF ?= $(BUILD)/6_detail_place.def
early: $(if $(filter $(BUILD)/6_detail_place.def,$(EARLY_DEF)),$(DETAIL_PLACE),$(SCAN_STITCH))
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --early $(EARLY_DEF) --out $(BUILD)/early -j $(THREADS)

# LAYOUT PICTURE
IMAGE_DEF ?= $(BUILD)/6_detail_place.def
image: $(if $(filter $(BUILD)/6_detail_place.def,$(IMAGE_DEF)),$(DETAIL_PLACE),$(SCAN_STITCH))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_OUTPUT=$(REPORTS)/placement.png IMAGE_WIDTH=1400 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(BUILD)/image.log 2>&1

# SIGN-OFF
# Every stage from synthesis to the GDS, then the whole sign-off in both modes at every corner and the
# project's own checks of what sign-off does not measure (utilization, outline, insertion delay and
# skew, the abstract against the layout, and the root gate and figures of the workload on the routed
# netlist). Run it as make -k signoff, so that a miss in one does not hide the others.
# The power breakdown reads the sign-off's output, so it depends on the sign-off run (see POWER).
signoff: signoff-run routed-check clock-check workload-netlist scan-flush-routed reset-state views views-check memory-slack \
  bench-carry power-breakdown crossing-check

# The sign-off command feeds the grid at the west and east ends of the met5 supply straps, which the
# floorplan places. signoff/tahr_trk_power.toml is generated from them and committed, because the
# configuration includes it, and the sign-off refuses to start on a copy that the floorplan has left.
POWER_SOURCES := signoff/$(DESIGN)_power.toml

$(BUILD)/power_sources.toml: $(FLOORPLAN) scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/2_floorplan.def $@

power-sources: $(BUILD)/power_sources.toml
	cp $< $(POWER_SOURCES)

power-sources-check: $(BUILD)/power_sources.toml
	@if ! diff <(grep -v '^#' $<) <(grep -v '^#' $(POWER_SOURCES)) > /dev/null; then \
	  echo "power-sources-check: $(POWER_SOURCES) does not match the floorplan; run make power-sources"; exit 1; \
	fi
	@echo "power-sources-check: $(POWER_SOURCES) matches the floorplan"

# SIGNOFF_FLAGS takes --record, after a change that moves the figures, or --release.
signoff-run: $(FINAL_GDS) power-sources-check
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --out $(BUILD)/signoff -j $(THREADS) $(SIGNOFF_FLAGS)

# POWER
# The sign-off's power of each instance by cell kind and unit, and a self-test on damaged copies.
# Under make signoff both read the sign-off run's report, so they wait for it even with -j. Alone
# they read the report that is already there.
POWER_SIGNOFF ?= $(BUILD)/signoff
SIGNOFF_REPORT_RUN := $(if $(filter signoff signoff-run,$(MAKECMDGOALS)),signoff-run)

power-breakdown: $(FINAL_DEF) $(SIGNOFF_REPORT_RUN)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(FINAL_DEF) --limits signoff/$(DESIGN).limits.toml \
	  --out $(REPORTS)/power.rst

power-breakdown-selftest: $(FINAL_DEF) $(SIGNOFF_REPORT_RUN)
	bash scripts/power_breakdown_selftest.sh $(POWER_SIGNOFF) $(FINAL_DEF) $(BUILD)/selftest/power_breakdown \
	  --limits signoff/$(DESIGN).limits.toml

# MEMORY PATHS
# Worst setup slack at ss from each memory's read data and into its inputs, on the sign-off's database
# and SPEF with the memories' typical views, the only ones the kit has (integration notes, "Memories").
memory-slack: $(FINAL_DEF) $(SIGNOFF_REPORT_RUN)
	MEMORY_ODB=$(POWER_SIGNOFF)/layout/final.odb MEMORY_SPEF=$(POWER_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  MEMORY_SDC=$(firstword $(FUNC_SDC)) MEMORY_LIBS="$(SLOW_LIB) $(MEMORY_LIBS)" \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/memory_slack.tcl > $(BUILD)/memory_slack.log 2>&1 || \
	  { tail -5 $(BUILD)/memory_slack.log; exit 1; }
	@grep -v '^\[' $(BUILD)/memory_slack.log | tee $(REPORTS)/memory_slack.txt | head -10

routed-image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_OUTPUT=$(REPORTS)/routed.png IMAGE_WIDTH=1400 IMAGE_ROUTED=1 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(BUILD)/routed_image.log 2>&1

# CI
# The flow through global placement, scan stitching and legalization with its checks, the scan flush,
# the proof of its netlist and the early sign-off of its layout. Legalizing takes seconds, and keep-outs are only
# meaningful on legal positions.
ci-flow: power-sources-check check-floorplan check-floorplan-selftest flow-checks-selftest scan-flush scan-flush-selftest equivalence early

# Every part runs under make -k, so that one failure does not hide another.
ci: check-model check-bench gate-proof gate-proof-selftest mutant-proof mutant-proof-selftest mutant-93-proof \
  mutant-93-proof-selftest reset-state reset-state-selftest workload-rtl \
  workload-rtl-selftest memory-gate-selftest crossing-check crossing-check-selftest ci-flow

check-model:
	python3 model/check_model.py

# The bench with its mutants and, since the RTL freeze, its coverage.
check-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS)

clean:
	rm -rf $(BUILD)
