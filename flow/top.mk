TOP_RTL := $(sort $(wildcard $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))
TOP_SDC := constraints/kaval_tdc.func.sdc constraints/kaval_tdc.shift.sdc

RAM := sky130_sram_2kbyte_1rw1r_32x512_8
RAM_LEF := $(KIT)/$(RAM).lef
RAM_LIB := $(KIT)/$(RAM)_TT_1p8V_25C.lib
FRONTEND_LEF := views/readout_frontend.lef
FRONTEND_LIBS := $(foreach corner,$(CORNERS),views/readout_frontend_$(corner).lib)

# partition views: the top is placed with those of the placed partition,
# and its tree is built and routed with those of the routed one
QUADRANT_LEF := $(QUADRANT)/views/tdc_quadrant.lef
TOP_MACRO_LEFS := $(RAM_LEF) $(FRONTEND_LEF) $(QUADRANT_LEF)
top_macro_libs = $(RAM_LIB) views/readout_frontend_$(1).lib $(QUADRANT)/$(2)/tdc_quadrant_$(1).lib

.PHONY: top kit-views frontend-views synth-top floorplan-top pdn-top place-top early-top \
	check-floorplan check-floorplan-ci check-floorplan-bad picture-top picture-quadrant clean-top

top: place-top
kit-views: $(RAM_LEF) $(RAM_LIB) $(KIT_CELL_LEF)
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb

# run-time copies of the RAM views, with what lies behind each RAM input
# pin measured on the kit's GDS
RAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RAM_PINS := $(KIT)/ram_pin_antenna.csv

$(KIT)/stamps/views.sig: flow/kit_views.py flow/antenna_rules.py flow/macro_pin_antenna.py FORCE
	$(call signature)

$(RAM_PINS): $(KIT)/stamps/views.sig
	$(PYTHON) flow/macro_pin_antenna.py --gds $(RAM_KIT)/gds/$(RAM).gds --lef $(RAM_KIT)/lef/$(RAM).lef \
	  --tech-lef $(TECH_LEF) --top $(RAM) --out $@

$(RAM_LEF) $(RAM_LIB) $(KIT_CELL_LEF) &: $(KIT)/stamps/views.sig $(RAM_PINS)
	$(PYTHON) flow/kit_views.py $(KIT) $(RAM_PINS) $(TECH_LEF)

# The cell LEF's copy must refuse a kit LEF whose diode states no gate area,
# since the copy would then be the kit's own, and the RAM's a pin whose own
# wire breaks the rule.
KIT_CASES := build/kit_cases
KIT_CASE_ROOT := $(KIT_CASES)/pdk/sky130A/libs.ref
.PHONY: kit-views-bad
kit-views-bad: $(RAM_PINS)
	@rm -rf $(KIT_CASES) && mkdir -p $(KIT_CASE_ROOT)/sky130_fd_sc_hd/lef $(KIT_CASE_ROOT)/sky130_sram_macros
	@ln -s $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib \
	  $(KIT_CASE_ROOT)/sky130_sram_macros/
	@sed '/^ *ANTENNAGATEAREA 0\.434700 ;/d' $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  > $(KIT_CASE_ROOT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@if PDK_ROOT=$(CURDIR)/$(KIT_CASES)/pdk $(PYTHON) flow/kit_views.py $(KIT_CASES)/views $(RAM_PINS) $(TECH_LEF) \
	    > $(KIT_CASES)/no_diode.log 2>&1; then \
	  cat $(KIT_CASES)/no_diode.log; echo "FAIL: kit-views-bad: a cell LEF without the diode's gate area was copied"; exit 1; fi
	@grep -q "no diode gate area found" $(KIT_CASES)/no_diode.log || \
	  { cat $(KIT_CASES)/no_diode.log; echo "FAIL: kit-views-bad: refused for another reason"; exit 1; }
	@awk -F, -v OFS=, 'NR == 2 {$$9 = 500} {print}' $(RAM_PINS) > $(KIT_CASES)/long_wire.csv
	@if $(PYTHON) flow/kit_views.py $(KIT_CASES)/views $(KIT_CASES)/long_wire.csv $(TECH_LEF) \
	    > $(KIT_CASES)/long_wire.log 2>&1; then \
	  cat $(KIT_CASES)/long_wire.log; echo "FAIL: kit-views-bad: a RAM pin with 500 um2 of met3 behind it was stated"; exit 1; fi
	@grep -q "breaks the antenna rule on its own wire" $(KIT_CASES)/long_wire.log || \
	  { cat $(KIT_CASES)/long_wire.log; echo "FAIL: kit-views-bad: refused for another reason"; exit 1; }
	@echo "kit-views-bad: refused, $$(tail -1 $(KIT_CASES)/no_diode.log); $$(tail -1 $(KIT_CASES)/long_wire.log)"

# front-end views, committed
frontend-views:
	$(PYTHON) views/make_frontend_views.py views

# synthesis
$(TOP_BUILD)/stamps/synth.sig: $(TOP_RTL) flow/synth.tcl flow/common.tcl FORCE
	$(call signature)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.sig $(RAM_LIB)
	$(call run,TOP=kaval_tdc RTL_FILES="$(TOP_RTL)" BLACKBOXES="tdc_quadrant readout_frontend" \
	  MACRO_LIBS="$(RAM_LIB)" NETLIST=$@ REPORTS=$(TOP_BUILD)/reports yosys -c flow/synth.tcl,$(TOP_BUILD)/logs/1_synth.log)

# floorplan and scan flops
$(TOP_BUILD)/stamps/floorplan.sig: $(TOP_BUILD)/1_synth.v flow/top_floorplan.py flow/scan_swap.py $(KIT_CELL_LEF) $(TOP_MACRO_LEFS) FORCE
	$(call signature)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sig | $(TOP_BUILD)/1_synth.v
	$(call run,NETLIST=$(TOP_BUILD)/1_synth.v CELL_LEF=$(KIT_CELL_LEF) MACRO_LEFS="$(TOP_MACRO_LEFS)" RESULT=$(TOP_BUILD)/2_1_floorplan.odb \
	  $(OPENROAD_PYTHON) flow/top_floorplan.py,$(TOP_BUILD)/logs/2_1_floorplan.log)
	$(call run,SOURCE=$(TOP_BUILD)/2_1_floorplan.odb RESULT=$@ \
	  $(OPENROAD_PYTHON) flow/scan_swap.py,$(TOP_BUILD)/logs/2_2_scan_swap.log)

# grid
$(TOP_BUILD)/stamps/pdn.sig: flow/top_pdn.tcl flow/common.tcl FORCE
	$(call signature)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/pdn.sig
	$(call run,SOURCE=$< RESULT=$@ $(OPENROAD) flow/top_pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

# placement
# Output ports get buf_4 in place of buffer_ports' delay cell, which is too
# slow for the long output nets, and each RAM constant pin its own tie cell.
TOP_PLACE_ARGS := OUTPUT_BUFFER=sky130_fd_sc_hd__buf_4 TIE_SEPARATION_UM=2

# the sequencer and parser by their registers, the capture and merger bands
# by their rows (um)
TOP_SPARE_REGIONS := sequencer name {u_readout_sequencer. u_command_parser.} capture band {1850.00 1901.68} \
	merger band {2.72 152.32}
TOP_PLACE_ARGS += SPARE_CELLS_PER_GROUP=$(SPARE_CELLS_PER_GROUP) SPARE_REGIONS="$(TOP_SPARE_REGIONS)"
# Spare groups keep out of the recorded congestion spots (flow/congestion_spots.csv,
# all but "elsewhere", which is the whole die), whose caps count overflowing
# cells that the spares' tie nets would add to.
TOP_SPARE_KEEP_OUT := $(shell awk -F, '!/^\#/ && $$1 != "spot" && $$1 != "elsewhere" {print $$2, $$3, $$4, $$5}' flow/congestion_spots.csv)
TOP_PLACE_ARGS += SPARE_KEEP_OUT="$(TOP_SPARE_KEEP_OUT)"

$(TOP_BUILD)/stamps/place.sig: flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/common.tcl $(TOP_SDC) $(RAM_LIB) $(FRONTEND_LIBS) \
	  $(QUADRANT_PLACE_VIEWS) FORCE
	$(call signature,$(TOP_PLACE_ARGS))

# mirroring in a session of its own, so that it repeats (flow/place.tcl)
TOP_PLACE_RUN = SDC=constraints/kaval_tdc.func.sdc REPORTS=$(TOP_BUILD)/reports \
	  ROUTING_LAYERS=met1-met5 SCAN_EDGE=west SCAN_CHAINS="$(SCAN_CHAINS)" $(TOP_PLACE_ARGS) \
	  $(foreach corner,$(CORNERS),MACRO_LIBS_$(corner)="$(call top_macro_libs,$(corner),views_place)") \
	  $(OPENROAD) flow/place.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/stamps/place.sig
	$(call run,PLACE_PHASE=legalize SOURCE=$< RESULT=$(TOP_BUILD)/4_2_legal.odb $(TOP_PLACE_RUN),$(TOP_BUILD)/logs/4_2_legalize.log)
	$(call run,PLACE_PHASE=finish SOURCE=$(TOP_BUILD)/4_2_legal.odb RESULT=$@ $(TOP_PLACE_RUN),$(TOP_BUILD)/logs/4_place.log)

# clock trunk, tree and timing repair, with the views of the routed partition
TOP_ROUTED_LIBS = $(foreach corner,$(CORNERS),MACRO_LIBS_$(corner)="$(call top_macro_libs,$(corner),views)")

# The top's long nets extract at about twice their estimate, hence the wider
# repair margins and a longest wire; margins of 50 and 40 crash repair_design.
TOP_CTS_ARGS := LEAF_SINKS=10 LEAF_SPAN_UM=120 REPAIR_SLEW_MARGIN=30 REPAIR_CAP_MARGIN=25 MAX_WIRE_UM=600 BRANCH_REPEAT_UM=400
# Output paths with a driver over 500 um from the port get a chain of buf_8
# in place of repair's buffers. Setup is repaired to 0.3 ns before routing,
# since the ECO can only size cells. At 0.05 ns the path from ts_ready to
# the far copies of the FIFO entries' gates (eight wire buffers across the
# merger band) read +0.021 ns at global route and -0.165 ns extracted.
TOP_SETUP_MARGIN := REPAIR_SETUP_MARGIN=0.3
TOP_CTS_ARGS += $(TOP_SETUP_MARGIN)
TOP_CTS_ARGS += PRE_REPAIR_HOOK=flow/top_port_chains.tcl PORT_CHAIN_MIN_UM=500 PORT_CHAIN_STEP_UM=400 \
	PORT_CHAIN_CELL=sky130_fd_sc_hd__buf_8
# Macro input pins driven from more than 300 um get a buf_8 beside the
# macro's edge (flow/top_macro_buffers.tcl), for the antenna rule at their
# pins. At 100 um, 835 pins took one, and the first global route overflowed
# in 16 cells outside the recorded spots against a cap of 11; at 300 um, 572
# pins, and 4 cells in the spots.
TOP_CTS_ARGS += MACRO_BUFFER_CELL=sky130_fd_sc_hd__buf_8 MACRO_BUFFER_MIN_UM=300

$(TOP_BUILD)/stamps/cts.sig: flow/cts.tcl flow/top_clock_trunk.tcl flow/top_clock_balance.tcl flow/clock_leaf_split.tcl flow/top_port_chains.tcl \
	  flow/top_macro_buffers.tcl \
	  flow/common.tcl $(TOP_SDC) $(RAM_LIB) $(FRONTEND_LIBS) $(QUADRANT)/reports/clock_ss_100C_1v60.txt \
	  $(foreach corner,$(CORNERS),$(QUADRANT)/views/tdc_quadrant_$(corner).lib) FORCE
	$(call signature,$(TOP_CTS_ARGS))

# two sessions, so that the mirroring repeats (flow/cts.tcl)
TOP_CTS_RUN = SDC=constraints/kaval_tdc.func.sdc REPORTS=$(TOP_BUILD)/reports ROUTING_LAYERS=met1-met5 \
	  $(TOP_ROUTED_LIBS) $(OPENROAD) flow/cts.tcl

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/stamps/cts.sig
	$(call run,CTS_PHASE=tree SOURCE=$< RESULT=$(TOP_BUILD)/5_1_tree.odb \
	  CTS_HOOK=flow/top_clock_trunk.tcl CTS_POST_HOOK=flow/top_clock_balance.tcl $(TOP_CTS_ARGS) \
	  QUADRANT_INSERTION_NS=$$(awk '$$1 == "registers" {print $$8}' $(QUADRANT)/reports/clock_ss_100C_1v60.txt) \
	  $(TOP_CTS_RUN),$(TOP_BUILD)/logs/5_1_tree.log)
	$(call run,CTS_PHASE=finish SOURCE=$(TOP_BUILD)/5_1_tree.odb RESULT=$@ $(TOP_CTS_RUN),$(TOP_BUILD)/logs/5_cts.log)

# routing
# Congested cells are left to the detailed router, capped by hot spot and by
# the worst cell. The cells outside the named spots are capped together as
# the spot elsewhere, so a new spot fails once it outgrows that cap. The
# first route and the incremental route after repair are capped alike (run
# record Top congestion at global route). The caps are generated by
# flow/congestion_caps.py, and the worst cell's is read from the table.
TOP_CONGESTION_SPOTS := flow/congestion_spots.csv
TOP_CONGESTION_WORST := $(shell sed -n 's/^\# worst cell cap: //p' $(TOP_CONGESTION_SPOTS))
TOP_CONGESTION_CAP = $(PYTHON) flow/congestion_cap.py --spots $(TOP_CONGESTION_SPOTS) --worst $(TOP_CONGESTION_WORST)

$(TOP_BUILD)/stamps/global_route.sig: flow/global_route.tcl flow/common.tcl flow/congestion_cap.py $(TOP_CONGESTION_SPOTS) $(TOP_SDC) FORCE
	$(call signature,ALLOW_CONGESTION=1 TOP_CONGESTION_WORST=$(TOP_CONGESTION_WORST) $(TOP_SETUP_MARGIN))

$(TOP_BUILD)/6_1_global_route.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/stamps/global_route.sig
	@rm -f $(TOP_BUILD)/reports/congestion.rpt $(TOP_BUILD)/reports/congestion_first.rpt
	$(call run,SOURCE=$< RESULT=$@ GUIDES=$(TOP_BUILD)/route.guide \
	  SDC=constraints/kaval_tdc.func.sdc REPORTS=$(TOP_BUILD)/reports ROUTING_LAYERS=met1-met5 $(TOP_ROUTED_LIBS) THREADS=8 \
	  SKIP_GLOBAL_ANTENNA=1 ALLOW_CONGESTION=1 $(TOP_SETUP_MARGIN) $(OPENROAD) flow/global_route.tcl,$(TOP_BUILD)/logs/6_1_global_route.log)
	$(TOP_CONGESTION_CAP) --report $(TOP_BUILD)/reports/congestion_first.rpt --report $(TOP_BUILD)/reports/congestion.rpt \
	  --log $(TOP_BUILD)/logs/6_1_global_route.log | tee -a $(TOP_BUILD)/logs/6_1_global_route.log

# caps by spot
# Each spot's cap is the reference placement's count plus the range of the
# counts over placements of the same top that differ by a small change,
# route by route, and at least 2 cells. The worst cell's cap is found the
# same way, and is at least 2 tracks. The reference is release 1.3's top,
# and the other placements are made from its floorplan by
# flow/congestion_spread.sh (placement density 0.59, 0.605 and 0.61 against
# 0.60).
CONGESTION_REFERENCE := release_1_3
CONGESTION_PLACEMENTS := release_1_3:$(TOP_BUILD) density_0.59:$(TOP_BUILD)_density59 \
	density_0.605:$(TOP_BUILD)_density605 density_0.61:$(TOP_BUILD)_density61

.PHONY: congestion-caps
congestion-caps:
	$(PYTHON) flow/congestion_caps.py --reference $(CONGESTION_REFERENCE) --output $(TOP_CONGESTION_SPOTS) \
	  $(foreach placement,$(CONGESTION_PLACEMENTS),--placement $(subst :,=,$(placement))/reports/congestion_first.rpt,$(lastword $(subst :, ,$(placement)))/reports/congestion.rpt)

# The generator must refuse too few placements and a missing report.
.PHONY: congestion-caps-bad
congestion-caps-bad:
	@for placements in "one=A,A two=A,A" "one=A,A two=A,A three=A,$(CONGESTION_CASES)/no_report/congestion.rpt"; do \
	  arguments=$$(echo $$placements | sed 's|A|$(CONGESTION_CASES)/release_1_1/congestion.rpt|g; s|\([^ ]*\)|--placement \1|g'); \
	  if $(PYTHON) flow/congestion_caps.py --reference one --output $(CONGESTION_CASES)/caps.csv $$arguments; then \
	    rm -f $(CONGESTION_CASES)/caps.csv; echo "FAIL: the cap generator passed $$placements"; exit 1; fi; \
	done
	@rm -f $(CONGESTION_CASES)/caps.csv
	@echo "congestion-caps-bad: too few placements and a missing report were refused"

# The cap must refuse an excess at a spot, a worse cell, a new spot, a
# missing report unless its route's own table shows no overflow, and a
# report that its route's table contradicts.
CONGESTION_CASES := tests/cases/congestion
CONGESTION_CASE_SPOTS := $(CONGESTION_CASES)/release_1_1/spots.csv

# $(1) case folder, $(2) pass or fail, $(3) text of the expected failure, $(4) arguments
define congestion_case
	@folder=$(CONGESTION_CASES)/$(1); \
	  if $(PYTHON) flow/congestion_cap.py --log $$folder/global_route.log --spots $(CONGESTION_CASE_SPOTS) --worst 2 \
	    $(4) > $$folder.out 2>&1; then result=pass; else result=fail; fi; \
	  cat $$folder.out; \
	  if [ $$result != $(2) ]; then echo "FAIL: the congestion cap gave $$result on $(1), expected $(2)"; rm $$folder.out; exit 1; fi; \
	  if [ $(2) = fail ] && ! grep -q "$(3)" $$folder.out; then echo "FAIL: $(1) failed without '$(3)'"; rm $$folder.out; exit 1; fi; \
	  rm $$folder.out
endef

.PHONY: congestion-cap-bad
congestion-cap-bad: congestion-caps-bad
	@$(PYTHON) flow/congestion_cap.py --report $(CONGESTION_CASES)/release_1_1/congestion.rpt \
	  --log $(CONGESTION_CASES)/release_1_1/global_route.log --spots $(CONGESTION_CASES)/release_1_1/spots.csv --worst 2
	@for case in release_1_1:spots_tight.csv:2 release_1_1:spots.csv:1 new_spot:spots.csv:3 no_report:../release_1_1/spots.csv:2; do \
	  set -- $$(echo $$case | tr : ' '); folder=$(CONGESTION_CASES)/$$1; \
	  if $(PYTHON) flow/congestion_cap.py --report $$folder/congestion.rpt --log $$folder/global_route.log \
	    --spots $$folder/$$2 --worst $$3; then \
	    echo "FAIL: the congestion cap passed $$case"; exit 1; fi; \
	done
	$(call congestion_case,routes_clean,pass,,--report $(CONGESTION_CASES)/routes_clean/congestion_first.rpt --report $(CONGESTION_CASES)/routes_clean/congestion.rpt)
	$(call congestion_case,routes_silent,fail,has no congestion table,--report $(CONGESTION_CASES)/routes_silent/congestion_first.rpt --report $(CONGESTION_CASES)/routes_silent/congestion.rpt)
	$(call congestion_case,route_overflow,fail,tracks of overflow,--report $(CONGESTION_CASES)/route_overflow/congestion_first.rpt --report $(CONGESTION_CASES)/route_overflow/congestion.rpt)
	$(call congestion_case,table_unreadable,fail,cannot read the total overflow,--report $(CONGESTION_CASES)/table_unreadable/congestion_first.rpt --report $(CONGESTION_CASES)/table_unreadable/congestion.rpt)
	$(call congestion_case,eco_silent,fail,has no congestion table,--incremental --unrouted "$(ECO_UNROUTED)" --report $(CONGESTION_CASES)/eco_silent/congestion.rpt)
	$(call congestion_case,eco_unrouted,pass,,--incremental --unrouted "$(ECO_UNROUTED)" --report $(CONGESTION_CASES)/eco_unrouted/congestion.rpt)
	$(call congestion_case,eco_unrouted,fail,has no congestion table,--incremental --report $(CONGESTION_CASES)/eco_unrouted/congestion.rpt)
	$(call congestion_case,eco_replayed,fail,the cells are an earlier route's,--incremental --report $(CONGESTION_CASES)/eco_replayed/congestion.rpt)
	$(call congestion_case,eco_cleared,pass,,--incremental --spots $(CONGESTION_CASES)/eco_cleared/spots.csv --worst 5 --report $(CONGESTION_CASES)/eco_cleared/congestion.rpt)
	$(call congestion_case,eco_overwritten,fail,a later route overwrote its report,--incremental --spots $(CONGESTION_CASES)/eco_cleared/spots.csv --worst 5 --report $(CONGESTION_CASES)/eco_overwritten/congestion.rpt)
	@echo "congestion-cap-bad: an excess at a spot, a worse cell, a new spot, a missing report without its route's clean table," \
	  "an unreadable table, a report that its route's table contradicts and a congested route whose report a later one overwrote were refused"

$(TOP_BUILD)/stamps/detail_route.sig: flow/detail_route.tcl flow/common.tcl FORCE
	$(call signature)

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_1_global_route.odb $(TOP_BUILD)/stamps/detail_route.sig
	$(call run,SOURCE=$< RESULT=$@ DEF=$(TOP_BUILD)/6_2_route.def VERILOG=$(TOP_BUILD)/6_2_route.v \
	  GUIDES=$(TOP_BUILD)/route.guide REPORTS=$(TOP_BUILD)/reports ROUTING_LAYERS=met1-met5 THREADS=8 \
	  $(OPENROAD) flow/detail_route.tcl,$(TOP_BUILD)/logs/6_2_detail_route.log)

# antenna repair on the routed database
$(TOP_BUILD)/stamps/antenna.sig: flow/antenna.tcl flow/common.tcl FORCE
	$(call signature)

$(TOP_BUILD)/6_3_antenna.odb: $(TOP_BUILD)/6_2_route.odb $(TOP_BUILD)/stamps/antenna.sig
	$(call run,SOURCE=$< RESULT=$@ DEF=$(TOP_BUILD)/6_3_antenna.def VERILOG=$(TOP_BUILD)/6_3_antenna.v \
	  REPORTS=$(TOP_BUILD)/reports ROUTING_LAYERS=met1-met5 THREADS=8 $(OPENROAD) flow/antenna.tcl,$(TOP_BUILD)/logs/6_3_antenna.log)

$(TOP_BUILD)/stamps/extract.sig: flow/extract.tcl flow/common.tcl FORCE
	$(call signature)

$(TOP_BUILD)/spef/6_final_%.spef: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/extract.sig
	$(call run,SOURCE=$< CORNER=$* SPEF=$@ $(TOP_ROUTED_LIBS) $(OPENROAD) flow/extract.tcl,$(TOP_BUILD)/logs/7_extract_$*.log)

TOP_SPEFS := $(foreach corner,$(CORNERS),$(TOP_BUILD)/spef/6_final_$(corner).spef)

$(TOP_BUILD)/stamps/report.sig: flow/final_report.tcl flow/clock_report.tcl flow/common.tcl $(TOP_SDC) FORCE
	$(call signature)

$(TOP_BUILD)/reports/final_%_summary.txt: $(TOP_BUILD)/6_final.odb $(TOP_SPEFS) $(TOP_BUILD)/stamps/report.sig
	$(call run,SOURCE=$< MODE=$* SDC=constraints/kaval_tdc.$*.sdc REPORTS=$(TOP_BUILD)/reports $(TOP_ROUTED_LIBS) \
	  $(foreach corner,$(CORNERS),SPEF_$(corner)=$(TOP_BUILD)/spef/6_final_$(corner).spef) \
	  $(OPENROAD) flow/final_report.tcl,$(TOP_BUILD)/logs/8_report_$*.log)

.PHONY: cts-top route-top report-top clock-report
cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_final.odb
report-top: $(TOP_BUILD)/reports/final_func_summary.txt $(TOP_BUILD)/reports/final_shift_summary.txt

# own record of the trees: arrival at every register and macro clock pin
$(QUADRANT)/reports/clock_%.txt: $(QUADRANT)/6_final.odb $(QUADRANT)/spef/6_final_%.spef $(QUADRANT)/stamps/report.sig
	$(call run,SOURCE=$< CORNER=$* SPEF=$(QUADRANT)/spef/6_final_$*.spef SDC=constraints/tdc_quadrant.func.sdc REPORT=$@ \
	  $(OPENROAD) flow/clock_report.tcl,$(QUADRANT)/logs/9_clock_$*.log)

$(TOP_BUILD)/reports/clock_%.txt: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/spef/6_final_%.spef $(TOP_BUILD)/stamps/report.sig
	$(call run,SOURCE=$< CORNER=$* SPEF=$(TOP_BUILD)/spef/6_final_$*.spef SDC=constraints/kaval_tdc.func.sdc REPORT=$@ \
	  MACRO_LIBS_$*="$(call top_macro_libs,$*,views)" $(OPENROAD) flow/clock_report.tcl,$(TOP_BUILD)/logs/9_clock_$*.log)

clock-report: $(foreach level,$(QUADRANT) $(TOP_BUILD),$(level)/reports/clock_ss_100C_1v60.txt $(level)/reports/clock_ff_n40C_1v95.txt)

# constraints and taps by signoff, on the synthesized netlist
early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/kaval_tdc.toml --early $<

# floorplan and scan targets of both levels
check-floorplan: $(QUADRANT)/4_place.odb $(TOP_BUILD)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $^

# in CI the top is judged at its grid stage, since placement takes long
check-floorplan-ci: $(QUADRANT)/4_place.odb $(TOP_BUILD)/3_pdn.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< --floorplan $(TOP_BUILD)/3_pdn.odb

# the check must refuse a top with one RAM turned to N
check-floorplan-bad: $(TOP_BUILD)/3_pdn.odb $(QUADRANT)/4_place.odb
	@mkdir -p $(TOP_BUILD)/cases
	$(OPENROAD_PYTHON) tests/cases/turn_ram.py $< $(TOP_BUILD)/cases/ram_north.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(TOP_BUILD)/cases/ram_north.odb > $(TOP_BUILD)/cases/ram_north.log 2>&1; then \
	  cat $(TOP_BUILD)/cases/ram_north.log; echo "FAIL: the check passed a RAM turned to N"; exit 1; fi
	@grep -q "^FAIL orientations" $(TOP_BUILD)/cases/ram_north.log || { cat $(TOP_BUILD)/cases/ram_north.log; exit 1; }
	@grep "^FAIL" $(TOP_BUILD)/cases/ram_north.log
	@echo "check-floorplan-bad: the turned RAM was refused"
	$(OPENROAD_PYTHON) tests/cases/frontend_at_edge.py $< $(TOP_BUILD)/cases/frontend_edge.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(TOP_BUILD)/cases/frontend_edge.odb > $(TOP_BUILD)/cases/frontend_edge.log 2>&1; then \
	  cat $(TOP_BUILD)/cases/frontend_edge.log; echo "FAIL: the check passed a front end at the north edge"; exit 1; fi
	@grep -q "^FAIL front-end clearance" $(TOP_BUILD)/cases/frontend_edge.log || { cat $(TOP_BUILD)/cases/frontend_edge.log; exit 1; }
	@grep "^FAIL" $(TOP_BUILD)/cases/frontend_edge.log
	@echo "check-floorplan-bad: the front end at the north edge was refused"
	$(OPENROAD_PYTHON) tests/cases/cut_chain.py $(QUADRANT)/4_place.odb $(TOP_BUILD)/cases/chain_cut.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(TOP_BUILD)/cases/chain_cut.odb --floorplan $< > $(TOP_BUILD)/cases/chain_cut.log 2>&1; then \
	  cat $(TOP_BUILD)/cases/chain_cut.log; echo "FAIL: the check passed a chain that skips a flop"; exit 1; fi
	@grep -q "^FAIL scan chains" $(TOP_BUILD)/cases/chain_cut.log || { cat $(TOP_BUILD)/cases/chain_cut.log; exit 1; }
	@grep "^FAIL" $(TOP_BUILD)/cases/chain_cut.log
	@echo "check-floorplan-bad: the cut chain was refused"
	@for mode in named tied; do \
	  $(OPENROAD_PYTHON) tests/cases/plain_flop.py $(QUADRANT)/4_place.odb $(TOP_BUILD)/cases/plain_$$mode.odb $$mode || exit 1; \
	  if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(TOP_BUILD)/cases/plain_$$mode.odb > $(TOP_BUILD)/cases/plain_$$mode.log 2>&1; then \
	    cat $(TOP_BUILD)/cases/plain_$$mode.log; echo "FAIL: the check passed a plain flop ($$mode)"; exit 1; fi; \
	  grep -q "^FAIL scan flops" $(TOP_BUILD)/cases/plain_$$mode.log || { cat $(TOP_BUILD)/cases/plain_$$mode.log; exit 1; }; \
	  grep "^FAIL scan flops" $(TOP_BUILD)/cases/plain_$$mode.log; \
	done
	@echo "check-floorplan-bad: the plain flops beside the spares were refused"

# pictures of the placed levels
picture-top: $(TOP_BUILD)/4_place.odb
	SOURCE=$< PICTURE=runs/kaval_tdc_place.png $(OPENROAD_PYTHON) flow/place_picture.py

picture-quadrant: $(QUADRANT)/4_place.odb
	SOURCE=$< PICTURE=runs/tdc_quadrant_place.png $(OPENROAD_PYTHON) flow/place_picture.py

clean-top:
	rm -rf $(TOP_BUILD)
