SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# stage outputs made by pattern rules (extractions) are kept
.SECONDARY:
.DEFAULT_GOAL := quadrant

# One make at a time on the build folder, since two runs race on the
# stages' signature files. The outer make takes the lock and runs the goals
# in an inner one, which every recursive make inherits.
ifeq ($(BUILD_LOCK_HELD),)
lock_goals := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))
.PHONY: $(lock_goals)
$(firstword $(lock_goals)):
	@mkdir -p build
	@exec 9> build/.make.lock; \
	  if ! flock -n 9; then echo "make: another make holds build/.make.lock, waiting for it to end"; flock 9; fi; \
	  $(MAKE) --no-print-directory BUILD_LOCK_HELD=1 $(lock_goals)
$(filter-out $(firstword $(lock_goals)),$(lock_goals)):
	@:
else

OPENROAD := openroad -no_init -threads 4 -exit
OPENROAD_PYTHON := openroad -python -threads 4 -exit
PYTHON ?= python3
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

QUADRANT := build/tdc_quadrant
TOP_BUILD := build/kaval_tdc
# run-time copies of the kit's views (flow/kit_views.py, flow/top.mk)
KIT := build/kit
KIT_CELL_LEF := $(KIT)/sky130_fd_sc_hd.lef
QUADRANT_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tdc_quadrant.json)
QUADRANT_SDC := constraints/tdc_quadrant.func.sdc constraints/tdc_quadrant.shift.sdc
QUADRANT_VIEWS := $(QUADRANT)/views/tdc_quadrant.lef $(foreach corner,$(CORNERS),$(QUADRANT)/views/tdc_quadrant_$(corner).lib)
QUADRANT_PLACE_VIEWS := $(foreach corner,$(CORNERS),$(QUADRANT)/views_place/tdc_quadrant_$(corner).lib)

.PHONY: quadrant synth-quadrant floorplan-quadrant pdn-quadrant place-quadrant views-quadrant \
	cts-quadrant route-quadrant report-quadrant views-place-quadrant \
	sizes-quadrant early-quadrant ci-flow clean-quadrant FORCE

quadrant: route-quadrant report-quadrant views-quadrant
synth-quadrant: $(QUADRANT)/1_synth.v
floorplan-quadrant: $(QUADRANT)/2_floorplan.odb
pdn-quadrant: $(QUADRANT)/3_pdn.odb
place-quadrant: $(QUADRANT)/4_place.odb
views-quadrant: $(QUADRANT_VIEWS)
views-place-quadrant: $(QUADRANT)/views/tdc_quadrant.lef $(QUADRANT_PLACE_VIEWS)

# A stage's signature changes only with the content of its sources and
# settings, so a fresh checkout or a touched file does not rerun the flow.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a command into a log, prints the log's tail on failure and the time taken.
define run
	@mkdir -p $(dir $(2)) $(@D)
	@echo "$(2:.log=)"
	@start=$$(date +%s); \
	  { $(1); } > $(2) 2>&1 || { tail -40 $(2); echo "FAIL: $(2)"; exit 1; }; \
	  echo "$(2:.log=) took $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

# synthesis
# The partition alone maps its carries with a Han-Carlson lookahead and its
# logic with an ABC script of more area recovery, at a 9 ns target because
# ABC's own delay model reads paths well short of the placed ones
# (runs/quadrant_area.rst). The top keeps the default mapping.
QUADRANT_SYNTH_SETTINGS ?= CARRY_LOOKAHEAD=han-carlson ABC_SCRIPT=flow/quadrant.abc ABC_DELAY_PS=9000

$(QUADRANT)/stamps/synth.sig: $(QUADRANT_RTL) flow/synth.tcl flow/common.tcl flow/quadrant.abc FORCE
	$(call signature,$(QUADRANT_SYNTH_SETTINGS))

$(QUADRANT)/1_synth.v: $(QUADRANT)/stamps/synth.sig
	$(call run,TOP=tdc_quadrant RTL_FILES="$(QUADRANT_RTL)" $(QUADRANT_SYNTH_SETTINGS) \
	  NETLIST=$@ REPORTS=$(QUADRANT)/reports yosys -c flow/synth.tcl,$(QUADRANT)/logs/1_synth.log)

# floorplan and scan flops
# the netlist counts by content, so a synthesis that gives the same netlist
# does not start the layout again
$(QUADRANT)/stamps/floorplan.sig: $(QUADRANT)/1_synth.v flow/quadrant_floorplan.py flow/scan_swap.py $(KIT_CELL_LEF) FORCE
	$(call signature)

$(QUADRANT)/2_floorplan.odb: $(QUADRANT)/stamps/floorplan.sig | $(QUADRANT)/1_synth.v
	$(call run,TOP=tdc_quadrant NETLIST=$(QUADRANT)/1_synth.v CELL_LEF=$(KIT_CELL_LEF) RESULT=$(QUADRANT)/2_1_floorplan.odb \
	  $(OPENROAD_PYTHON) flow/quadrant_floorplan.py,$(QUADRANT)/logs/2_1_floorplan.log)
	$(call run,SOURCE=$(QUADRANT)/2_1_floorplan.odb RESULT=$@ \
	  $(OPENROAD_PYTHON) flow/scan_swap.py,$(QUADRANT)/logs/2_2_scan_swap.log)

# taps and grid
$(QUADRANT)/stamps/pdn.sig: flow/quadrant_pdn.tcl flow/common.tcl FORCE
	$(call signature)

$(QUADRANT)/3_pdn.odb: $(QUADRANT)/2_floorplan.odb $(QUADRANT)/stamps/pdn.sig
	$(call run,SOURCE=$< RESULT=$@ $(OPENROAD) flow/quadrant_pdn.tcl,$(QUADRANT)/logs/3_pdn.log)

# placement
# eight own chains at each level, on scan_in and scan_out 0 to 7
SCAN_CHAINS := 0 1 2 3 4 5 6 7

# setup repair at placement keeps 0.3 ns, so that routing still leaves the
# 0.2 ns that sign-off asks of the partition
QUADRANT_PLACE_SETTINGS ?= SETUP_MARGIN=0.3

# spare groups, one for every 1,250 placed cells of a region (Kaval-TDC
# specification, Spare cells)
SPARE_CELLS_PER_GROUP := 1250
QUADRANT_SPARE_REGIONS := lane0 name g_lane[0]. lane1 name g_lane[1]. rls name g_engine[0].
QUADRANT_PLACE_SETTINGS += SPARE_CELLS_PER_GROUP=$(SPARE_CELLS_PER_GROUP) SPARE_REGIONS="$(QUADRANT_SPARE_REGIONS)"

$(QUADRANT)/stamps/place.sig: flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature,$(QUADRANT_PLACE_SETTINGS))

# two sessions, so that the mirroring repeats (flow/place.tcl)
QUADRANT_PLACE_RUN = SDC=constraints/tdc_quadrant.func.sdc REPORTS=$(QUADRANT)/reports ROUTING_LAYERS=met1-met4 \
	  SCAN_EDGE=top SCAN_CHAINS="$(SCAN_CHAINS)" $(QUADRANT_PLACE_SETTINGS) $(OPENROAD) flow/place.tcl

$(QUADRANT)/4_place.odb: $(QUADRANT)/3_pdn.odb $(QUADRANT)/stamps/place.sig
	$(call run,PLACE_PHASE=legalize SOURCE=$< RESULT=$(QUADRANT)/4_2_legal.odb GLOBAL_RESULT=$(QUADRANT)/4_1_global.odb \
	  $(QUADRANT_PLACE_RUN),$(QUADRANT)/logs/4_2_legalize.log)
	$(call run,PLACE_PHASE=finish SOURCE=$(QUADRANT)/4_2_legal.odb RESULT=$@ $(QUADRANT_PLACE_RUN),$(QUADRANT)/logs/4_place.log)

# clock tree and timing repair at both corners
$(QUADRANT)/stamps/cts.sig: flow/cts.tcl flow/clock_root.tcl flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature)

# two sessions, so that the mirroring repeats (flow/cts.tcl)
QUADRANT_CTS_RUN = SDC=constraints/tdc_quadrant.func.sdc REPORTS=$(QUADRANT)/reports ROUTING_LAYERS=met1-met4 \
	  CTS_HOOK=flow/clock_root.tcl $(OPENROAD) flow/cts.tcl

$(QUADRANT)/5_cts.odb: $(QUADRANT)/4_place.odb $(QUADRANT)/stamps/cts.sig
	$(call run,CTS_PHASE=tree SOURCE=$< RESULT=$(QUADRANT)/5_1_tree.odb $(QUADRANT_CTS_RUN),$(QUADRANT)/logs/5_1_tree.log)
	$(call run,CTS_PHASE=finish SOURCE=$(QUADRANT)/5_1_tree.odb RESULT=$@ $(QUADRANT_CTS_RUN),$(QUADRANT)/logs/5_cts.log)

# global routing, repair on its parasitics and antennas
# Antennas are left to the antenna stage after detailed routing, as at the
# top: on the 53.6% placement the 751 diodes and 79 jumpers of the global
# repair (206 violations) overflowed the incremental route (GRT-0232).
QUADRANT_GLOBAL_ROUTE_ARGS := SKIP_GLOBAL_ANTENNA=1

$(QUADRANT)/stamps/global_route.sig: flow/global_route.tcl flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature,$(QUADRANT_GLOBAL_ROUTE_ARGS))

$(QUADRANT)/6_1_global_route.odb: $(QUADRANT)/5_cts.odb $(QUADRANT)/stamps/global_route.sig
	$(call run,SOURCE=$< RESULT=$@ GUIDES=$(QUADRANT)/route.guide \
	  SDC=constraints/tdc_quadrant.func.sdc REPORTS=$(QUADRANT)/reports ROUTING_LAYERS=met1-met4 \
	  $(QUADRANT_GLOBAL_ROUTE_ARGS) $(OPENROAD) flow/global_route.tcl,$(QUADRANT)/logs/6_1_global_route.log)

# decap, fill and detailed routing
$(QUADRANT)/stamps/detail_route.sig: flow/detail_route.tcl flow/common.tcl FORCE
	$(call signature)

$(QUADRANT)/6_2_route.odb: $(QUADRANT)/6_1_global_route.odb $(QUADRANT)/stamps/detail_route.sig
	$(call run,SOURCE=$< RESULT=$@ DEF=$(QUADRANT)/6_2_route.def VERILOG=$(QUADRANT)/6_2_route.v \
	  GUIDES=$(QUADRANT)/route.guide REPORTS=$(QUADRANT)/reports ROUTING_LAYERS=met1-met4 \
	  $(OPENROAD) flow/detail_route.tcl,$(QUADRANT)/logs/6_2_detail_route.log)

# antenna repair on the routed database
$(QUADRANT)/stamps/antenna.sig: flow/antenna.tcl flow/common.tcl FORCE
	$(call signature)

$(QUADRANT)/6_3_antenna.odb: $(QUADRANT)/6_2_route.odb $(QUADRANT)/stamps/antenna.sig
	$(call run,SOURCE=$< RESULT=$@ DEF=$(QUADRANT)/6_3_antenna.def VERILOG=$(QUADRANT)/6_3_antenna.v \
	  REPORTS=$(QUADRANT)/reports ROUTING_LAYERS=met1-met4 $(OPENROAD) flow/antenna.tcl,$(QUADRANT)/logs/6_3_antenna.log)

# The final database, 6_final.odb, is the ECO round of flow/eco.mk on the
# antenna stage's result.

# extraction at each corner, for the views and the flow's own timing report
$(QUADRANT)/stamps/extract.sig: flow/extract.tcl flow/common.tcl FORCE
	$(call signature)

$(QUADRANT)/spef/6_final_%.spef: $(QUADRANT)/6_final.odb $(QUADRANT)/stamps/extract.sig
	$(call run,SOURCE=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl,$(QUADRANT)/logs/7_extract_$*.log)

QUADRANT_SPEFS := $(foreach corner,$(CORNERS),$(QUADRANT)/spef/6_final_$(corner).spef)

$(QUADRANT)/stamps/report.sig: flow/final_report.tcl flow/clock_report.tcl flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature)

$(QUADRANT)/reports/final_%_summary.txt: $(QUADRANT)/6_final.odb $(QUADRANT_SPEFS) $(QUADRANT)/stamps/report.sig
	$(call run,SOURCE=$< MODE=$* SDC=constraints/tdc_quadrant.$*.sdc REPORTS=$(QUADRANT)/reports \
	  $(foreach corner,$(CORNERS),SPEF_$(corner)=$(QUADRANT)/spef/6_final_$(corner).spef) \
	  $(OPENROAD) flow/final_report.tcl,$(QUADRANT)/logs/8_report_$*.log)

route-quadrant: $(QUADRANT)/6_final.odb
cts-quadrant: $(QUADRANT)/5_cts.odb
report-quadrant: $(QUADRANT)/reports/final_func_summary.txt $(QUADRANT)/reports/final_shift_summary.txt

# Timing views and abstract. The abstract is written from the routed
# partition: that of the placed one obstructed only the core, and the top's
# router then drew wires against the partition's own met2 in the 4.3 um strip
# along its west edge, which sign-off's LVS read as 7 shorts. The top is
# placed with the timing views of the placed partition and routed with those
# of the routed one.
$(QUADRANT)/stamps/views.sig: flow/abstract.tcl flow/pin_antenna.py flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature)

# each input pin states the gate area that keeps the net within the rule
# with the partition's own wire and gates behind the pin
TECH_LEF = $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
define abstract_lef
	$(call run,SOURCE=$(1) LEF=$(2) $(OPENROAD) flow/abstract.tcl,$(3).log)
	$(call run,SOURCE=$(1) LEF=$(2) TECH_LEF=$(TECH_LEF) REPORT=$(4) \
	  $(OPENROAD_PYTHON) flow/pin_antenna.py,$(3)_pins.log)
endef

$(QUADRANT)/views/tdc_quadrant.lef: $(QUADRANT)/6_final.odb $(QUADRANT)/stamps/views.sig
	$(call abstract_lef,$<,$@,$(QUADRANT)/logs/9_abstract,$(QUADRANT)/reports/pin_antenna.csv)

# abstract of the placed partition: its pins and outline are final, so CI
# judges the top's floorplan with it rather than route the partition
$(QUADRANT)/views_place/tdc_quadrant.lef: $(QUADRANT)/4_place.odb $(QUADRANT)/stamps/views.sig
	$(call abstract_lef,$<,$@,$(QUADRANT)/logs/9_abstract_place,$(QUADRANT)/reports/pin_antenna_place.csv)

# Sign-off's extraction of the routed partition, from its parasitics check
# alone. The views are characterised on it, since sign-off's timing and the
# hand-off's SPEF read it too. The flow's own extraction lacks the kit's via
# resistances. The run empties its folder and refuses one that holds files
# it did not write, such as the empty folder that the run macro makes, so the
# folder is removed first.
QUADRANT_SIGNOFF_EXTRACT := $(QUADRANT)/signoff_extract
QUADRANT_SIGNOFF_SPEFS := $(foreach corner,$(CORNERS),$(QUADRANT_SIGNOFF_EXTRACT)/parasitics/$(corner).spef)

$(QUADRANT_SIGNOFF_SPEFS) &: $(QUADRANT)/6_final.odb signoff/tdc_quadrant.toml signoff/tdc_quadrant.limits.toml
	$(call run,rm -rf $(QUADRANT_SIGNOFF_EXTRACT) && \
	  signoff run signoff/tdc_quadrant.toml -j 4 --only parasitics --out $(QUADRANT_SIGNOFF_EXTRACT),$(QUADRANT)/logs/9_signoff_extract.log)
	@grep -q "^PASS  *parasitics" $(QUADRANT)/logs/9_signoff_extract.log || \
	  { tail -5 $(QUADRANT)/logs/9_signoff_extract.log; echo "FAIL: sign-off's parasitics check did not pass"; exit 1; }
	@cmp -s $(QUADRANT_SIGNOFF_EXTRACT)/layout/final.odb $< || \
	  { echo "FAIL: $(QUADRANT_SIGNOFF_EXTRACT) was not extracted from $<"; exit 1; }

# views of the routed partition, one corner a session
$(QUADRANT)/views/tdc_quadrant_%.lib: $(QUADRANT)/6_final.odb $(QUADRANT_SIGNOFF_EXTRACT)/parasitics/%.spef $(QUADRANT)/stamps/views.sig
	$(call run,TOP=tdc_quadrant CORNER=$* SOURCE=$< SPEF=$(QUADRANT_SIGNOFF_EXTRACT)/parasitics/$*.spef \
	  SDC=constraints/tdc_quadrant.func.sdc LIBERTY=$@ $(OPENROAD) flow/abstract.tcl,$(QUADRANT)/logs/9_views_$*.log)

# views of the placed partition, with which the top is placed
$(QUADRANT)/views_place/tdc_quadrant_%.lib: $(QUADRANT)/4_place.odb $(QUADRANT)/stamps/views.sig
	$(call run,TOP=tdc_quadrant CORNER=$* SOURCE=$< SDC=constraints/tdc_quadrant.func.sdc LIBERTY=$@ \
	  $(OPENROAD) flow/abstract.tcl,$(QUADRANT)/logs/9_views_place_$*.log)

# cell counts for each RLS_ENGINES setting; the flow itself takes the RTL's default
SIZES := 1 2 3
$(QUADRANT)/sizes/rls_%/synth_cells.txt: $(QUADRANT)/stamps/synth.sig
	$(call run,TOP=tdc_quadrant RTL_FILES="$(QUADRANT_RTL)" PARAMS="RLS_ENGINES=$*" \
	  NETLIST=$(@D)/synth.v REPORTS=$(@D) yosys -c flow/synth.tcl,$(@D)/synth.log)

$(QUADRANT)/reports/rls_engines_cells.txt: $(foreach count,$(SIZES),$(QUADRANT)/sizes/rls_$(count)/synth_cells.txt)
	@mkdir -p $(@D)
	@{ printf "%-12s %8s %8s %6s %8s %20s\n" rls_engines cells buffers ties flops cells_without_buffers; \
	  for count in $(SIZES); do \
	    file=$(QUADRANT)/sizes/rls_$$count/synth_cells.txt; \
	    printf "%-12s %8s %8s %6s %8s %20s\n" $$count $$(awk '$$1 ~ /^(cells|buffers|ties|flops|cells_without_buffers_ties)$$/ {print $$2}' $$file); \
	  done; } | tee $@

sizes-quadrant: $(QUADRANT)/reports/rls_engines_cells.txt

# signoff on the placed partition: constraints and taps
early-quadrant: $(QUADRANT)/4_place.odb
	signoff run signoff/tdc_quadrant.toml -j 4 --early $< --out $(QUADRANT)/signoff_early

# cell area by origin, at placement and in the final layout against placement
.PHONY: area-quadrant area-final-quadrant area-breakdown-bad
area-quadrant: $(QUADRANT)/4_place.odb
	$(call run,SOURCE=$< NETLIST=$(QUADRANT)/1_synth.v REPORT=$(QUADRANT)/reports/place_area_breakdown.txt \
	  $(OPENROAD_PYTHON) scripts/area_breakdown.py,$(QUADRANT)/logs/area_place.log)

area-final-quadrant: $(QUADRANT)/6_final.odb
	$(call run,SOURCE=$< NETLIST=$(QUADRANT)/1_synth.v REFERENCE=$(QUADRANT)/4_place.odb \
	  REPORT=$(QUADRANT)/reports/final_area_breakdown.txt $(OPENROAD_PYTHON) scripts/area_breakdown.py,$(QUADRANT)/logs/area_final.log)

# the top's netlist read against the partition's cells must be refused
area-breakdown-bad: $(QUADRANT)/4_place.odb $(TOP_BUILD)/1_synth.v
	@mkdir -p $(QUADRANT)/logs
	@if SOURCE=$< NETLIST=$(TOP_BUILD)/1_synth.v $(OPENROAD_PYTHON) scripts/area_breakdown.py \
	  > $(QUADRANT)/logs/area_bad.log 2>&1; then \
	  echo "FAIL: area-breakdown-bad: the top's netlist was accepted"; exit 1; fi
	@grep -q "belong to another design" $(QUADRANT)/logs/area_bad.log || \
	  { tail -5 $(QUADRANT)/logs/area_bad.log; echo "FAIL: area-breakdown-bad: refused for another reason"; exit 1; }
	@echo "area-breakdown-bad: the top's netlist was refused"

# Spare cells in every stage's database from placement on: each group
# complete, no spare resized or moved off its tie, gates dont_touch, flops
# clocked (scripts/check_spares.py). A missing stage fails.
SPARE_STAGES := 4_place 5_cts 6_1_global_route 6_2_route 6_3_antenna 6_4_eco 6_final
TOP_SPARE_STAGES ?= $(SPARE_STAGES)
.PHONY: check-spares check-spares-quadrant check-spares-top check-spares-bad
check-spares: check-spares-quadrant check-spares-top

check-spares-quadrant:
	@mkdir -p $(QUADRANT)/reports
	$(OPENROAD_PYTHON) scripts/check_spares.py $(foreach stage,$(SPARE_STAGES),$(QUADRANT)/$(stage).odb) | tee $(QUADRANT)/reports/spare_stages.txt

check-spares-top:
	@mkdir -p $(TOP_BUILD)/reports
	$(OPENROAD_PYTHON) scripts/check_spares.py $(foreach stage,$(TOP_SPARE_STAGES),$(TOP_BUILD)/$(stage).odb) | tee $(TOP_BUILD)/reports/spare_stages.txt

# a placed partition with a resized spare, an untied input and a gate
# without dont_touch must be refused
check-spares-bad: $(QUADRANT)/4_place.odb
	@mkdir -p $(QUADRANT)/cases
	$(OPENROAD_PYTHON) tests/cases/spoil_spares.py $< $(QUADRANT)/cases/spoiled_spares.odb
	@if $(OPENROAD_PYTHON) scripts/check_spares.py $(QUADRANT)/cases/spoiled_spares.odb > $(QUADRANT)/cases/spoiled_spares.log 2>&1; then \
	  cat $(QUADRANT)/cases/spoiled_spares.log; echo "FAIL: check_spares passed the spoiled spares"; exit 1; fi
	@for problem in "is not in the spare group" "/A is not on spare_" "dont_touch is missing"; do \
	  grep -q -- "$$problem" $(QUADRANT)/cases/spoiled_spares.log || { cat $(QUADRANT)/cases/spoiled_spares.log; echo "FAIL: no '$$problem'"; exit 1; }; done
	@grep "^FAIL" $(QUADRANT)/cases/spoiled_spares.log
	@echo "check-spares-bad: the resized, untied and free spares were refused"

# what CI runs on every change to the partition
ci-flow: place-quadrant early-quadrant

clean-quadrant:
	rm -rf $(QUADRANT)

# Full sign-off from a clean checkout: both levels to GDS, the command on
# each (the partition first, since the top reads its run), then the
# project's own checks, and ECO 1 beside them. Every step runs, and the
# target fails if any did.
.PHONY: signoff signoff-quadrant signoff-top own-checks
SIGNOFF_ARGS ?= -j 4

signoff-quadrant: $(QUADRANT)/6_final.odb $(QUADRANT)/6_final.gds
	signoff run signoff/tdc_quadrant.toml $(SIGNOFF_ARGS)

signoff-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/kaval_tdc.toml $(SIGNOFF_ARGS)

own-checks: scan-sim fourstate flat-timing frontend-margin views-agreement frontend-ir ir-levels check-floorplan check-spares clock-report check-budgets check-scan-inputs gate-check gate-check-fault gds-antenna

# ECO 1's steps (eco/eco1.mk) read only the routed databases and views and
# write under build/eco1, so they run beside the others once both levels
# are laid out.
SIGNOFF_LAYOUTS := $(QUADRANT)/6_final.odb $(QUADRANT)/6_final.gds $(QUADRANT_VIEWS) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
SIGNOFF_FAILED := build/signoff_failed.txt

.PHONY: layouts
layouts: $(SIGNOFF_LAYOUTS)

signoff:
	@$(MAKE) --no-print-directory layouts || { echo "make signoff: failed: layout"; exit 1; }
	@rm -f $(SIGNOFF_FAILED)
	@{ for step in signoff-quadrant signoff-top own-checks; do \
	    $(MAKE) -k $$step || echo $$step >> $(SIGNOFF_FAILED); \
	  done; } & \
	$(MAKE) -k eco1-signoff || echo eco1-signoff >> $(SIGNOFF_FAILED); \
	wait
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: every step passed"

# SHA-256 of every stage's result of both levels and of ECO 1, and of both
# hand-off folders, so that two builds can be compared stage by stage; a
# missing stage fails
STAGES := 1_synth.v 2_1_floorplan.odb 2_floorplan.odb 3_pdn.odb 4_2_legal.odb 4_place.odb 5_1_tree.odb 5_cts.odb \
	6_1_global_route.odb 6_2_route.odb 6_3_antenna.odb 6_4_eco.odb 6_final.odb 6_final.gds
STAGE_FILES := $(addprefix $(QUADRANT)/,4_1_global.odb $(STAGES)) $(addprefix $(TOP_BUILD)/,$(STAGES) 6_5_eco.odb)
.PHONY: stage-hashes tool-versions tool-versions-bad
stage-hashes: tool-versions
	@for file in $(STAGE_FILES) $(ECO1_STAGE_FILES); do \
	  [ -f $$file ] || { echo "FAIL: no $$file"; exit 1; }; \
	  sha256sum $$file; \
	done > build/stage_hashes.txt
	@for folder in $(HANDOFF) $(ECO1_HANDOFF); do \
	  [ -d $$folder ] || { echo "FAIL: no $$folder"; exit 1; }; \
	  find $$folder -type f | LC_ALL=C sort | xargs sha256sum >> build/stage_hashes.txt; \
	done
	@cat build/stage_hashes.txt

# Tool versions and the hashes of every file that the flow, the benches and
# the hand-off read from the kit and the tools' installations, for the
# release record beside the stage hashes. A tool without a version or a
# missing file fails.
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_RAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
EXTERNAL_INPUTS = $(foreach corner,$(CORNERS),$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds \
	$(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
	$(KIT_RAM)/lef/$(RAM).lef $(KIT_RAM)/lib/$(RAM)_TT_1p8V_25C.lib $(KIT_RAM)/gds/$(RAM).gds $(KIT_RAM)/verilog/$(RAM).v \
	$(foreach rule,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rule).calibre) \
	$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt /opt/signoff/sdc.tcl

tool-versions:
	@$(PYTHON) scripts/tool_versions.py build/tool_versions.txt $(EXTERNAL_INPUTS)

# refused: a signoff that exits without its version, and a kit file that is
# not there
TOOL_CASES := build/tool_versions_cases
tool-versions-bad:
	@rm -rf $(TOOL_CASES) && mkdir -p $(TOOL_CASES)/bin
	@printf '#!/bin/sh\nexit 1\n' > $(TOOL_CASES)/bin/signoff && chmod +x $(TOOL_CASES)/bin/signoff
	@if PATH=$(CURDIR)/$(TOOL_CASES)/bin:$$PATH $(PYTHON) scripts/tool_versions.py $(TOOL_CASES)/versions.txt \
	    $(EXTERNAL_INPUTS) > $(TOOL_CASES)/no_version.log 2>&1; then \
	  cat $(TOOL_CASES)/no_version.log; echo "FAIL: tool-versions passed a signoff without a version"; exit 1; fi
	@grep -q "^FAIL: signoff reports no version" $(TOOL_CASES)/no_version.log || { cat $(TOOL_CASES)/no_version.log; exit 1; }
	@grep "^FAIL" $(TOOL_CASES)/no_version.log
	@if $(PYTHON) scripts/tool_versions.py $(TOOL_CASES)/versions.txt $(EXTERNAL_INPUTS) $(KIT_CELLS)/lib/absent.lib \
	    > $(TOOL_CASES)/absent.log 2>&1; then \
	  cat $(TOOL_CASES)/absent.log; echo "FAIL: tool-versions passed an absent kit file"; exit 1; fi
	@grep -q "^FAIL: $(KIT_CELLS)/lib/absent.lib not found" $(TOOL_CASES)/absent.log || { cat $(TOOL_CASES)/absent.log; exit 1; }
	@grep "^FAIL" $(TOOL_CASES)/absent.log
	@[ ! -e $(TOOL_CASES)/versions.txt ] || { echo "FAIL: a refused run left $(TOOL_CASES)/versions.txt"; exit 1; }
	@echo "tool-versions-bad: a tool without a version and an absent kit file were refused"

# every landing: model tests, bench, mutants and coverage, clock-gate check,
# the partition's flow through placement, early sign-off of both levels,
# floorplan check and the spare cells' refusal cases, the stamp merger's proofs, the partition's budget files,
# and the refusal cases of the IR checks, of the scan_in proof, of the
# merger's proofs, of the budget files and port limits, of the hand-off's
# constraint lists and folder check, of the tool-version record, of the kit
# views, of the GDS antenna measurement and of ECO 1's patched copy
.PHONY: ci ci-model ci-function ci-engines ci-gates ci-floorplan ci-fourstate ci-ir ci-budgets
ci:
	$(MAKE) -j 4 ci-model ci-function ci-engines ci-gates ci-flow early-top ci-fourstate ci-ir ci-proofs ci-budgets handoff-lists-bad handoff-sums-bad tool-versions-bad \
	  kit-views-bad gds-antenna-bad eco1-applied-bad
	$(MAKE) ci-floorplan check-spares-bad

# the partition's budget files against their table, and the refused cases of
# that check and of sign-off's port limits
ci-budgets: check-budget-files check-budget-files-bad port-limits-bad

# the refusal cases of the IR checks, of the scan_in proof and of the
# global route's congestion cap
ci-ir: frontend-ir-bad ir-levels-bad check-scan-inputs-bad congestion-cap-bad

ci-fourstate: fourstate fourstate-bad

ci-model:
	$(PYTHON) tests/test_model.py

ci-function:
	signoff run signoff/kaval_tdc.toml --only lock,design,bench,mutants,coverage --out build/ci/kaval_tdc
	signoff run signoff/tdc_quadrant.toml --only lock,design --out build/ci/tdc_quadrant

ci-engines:
	$(MAKE) -f tb/bench.mk bench-engines ENGINES=2

ci-gates:
	$(MAKE) -f tb/bench.mk gate-check gate-check-fault

# the top's floorplan in a folder of its own, with the placed partition's
# abstract
ci-floorplan:
	$(MAKE) check-floorplan-ci check-floorplan-bad TOP_BUILD=build/ci/kaval_tdc \
	  QUADRANT_LEF=$(QUADRANT)/views_place/tdc_quadrant.lef

# The scan shift run reads each level's netlist without its tied spare
# flops (scripts/strip_spare_flops.py), since its chain check refuses every
# flop without scan. A spare-named flop that is not tied stays and is refused.
SCAN_NETLISTS := build/sim/netlists
NETLIST_QUADRANT := $(SCAN_NETLISTS)/tdc_quadrant.v
NETLIST_TOP := $(SCAN_NETLISTS)/kaval_tdc.v
.PHONY: scan-netlist-quadrant scan-netlist-top scan-spares-bad
scan-sim-quadrant scan-sim-bad: scan-netlist-quadrant
scan-sim-top: scan-netlist-quadrant scan-netlist-top

scan-netlist-quadrant:
	@mkdir -p $(SCAN_NETLISTS)
	$(PYTHON) scripts/strip_spare_flops.py $(QUADRANT)/6_final.v $(NETLIST_QUADRANT)

scan-netlist-top:
	@mkdir -p $(SCAN_NETLISTS)
	$(PYTHON) scripts/strip_spare_flops.py $(TOP_BUILD)/6_final.v $(NETLIST_TOP)

# a spare flop with its data pin on logic, and a tied flop without the
# prefix, must both reach the chain check and be refused
scan-spares-bad:
	@mkdir -p $(SCAN_NETLISTS)/bad
	@for mode in named tied; do \
	  $(PYTHON) tests/cases/plain_flop_netlist.py $(QUADRANT)/6_final.v $(SCAN_NETLISTS)/bad/plain_$$mode.v $$mode || exit 1; \
	  $(PYTHON) scripts/strip_spare_flops.py $(SCAN_NETLISTS)/bad/plain_$$mode.v $(SCAN_NETLISTS)/bad/stripped_$$mode.v || exit 1; \
	  if $(PYTHON) tb/scan_chain_lengths.py --level quadrant --quadrant-report $(SCAN_REPORT_QUADRANT) \
	    --quadrant-netlist $(SCAN_NETLISTS)/bad/stripped_$$mode.v --out $(SCAN_NETLISTS)/bad/plain_$$mode.txt \
	    > $(SCAN_NETLISTS)/bad/plain_$$mode.log 2>&1; then \
	    echo "FAIL: the chain check passed a plain flop ($$mode)"; exit 1; fi; \
	  grep -q "flip-flops or latches without scan" $(SCAN_NETLISTS)/bad/plain_$$mode.log || \
	    { cat $(SCAN_NETLISTS)/bad/plain_$$mode.log; echo "FAIL: refused for another reason ($$mode)"; exit 1; }; \
	  cat $(SCAN_NETLISTS)/bad/plain_$$mode.log; \
	done
	@echo "scan-spares-bad: the plain flops beside the spares were refused"

-include flow/top.mk
-include tb/bench.mk
-include flow/gds.mk
-include flow/handoff.mk
-include tb/sim.mk
-include scripts/flat.mk
-include scripts/budget.mk
-include flow/eco.mk
-include scripts/figures.mk
-include formal/proofs.mk
-include tests/survivors.mk
-include eco/eco1.mk

endif
