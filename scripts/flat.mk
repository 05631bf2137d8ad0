FLAT := build/flat
FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_STA := sta -no_init -exit scripts/flat_timing.tcl
FLAT_RAM_LIB := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The netlist, parasitics and constraints are those of the hand-off folder.
# FLAT_SOURCE=signoff takes each level's netlist and parasitics from its
# sign-off run and FLAT_SOURCE=flow from the flow's own final stage, both
# with the committed constraints. CORNER and MODE are replaced.
SIGNOFF_TOP ?= build/signoff/kaval_tdc
SIGNOFF_QUADRANT ?= build/signoff/tdc_quadrant
FLAT_SOURCE ?= handoff
ifeq ($(FLAT_SOURCE),handoff)
FLAT_NETLISTS ?= $(HANDOFF)/kaval_tdc.v
FLAT_TOP_SPEF ?= $(HANDOFF)/kaval_tdc_CORNER.spef
FLAT_QUADRANT_SPEF ?= $(HANDOFF)/tdc_quadrant_CORNER.spef
FLAT_SDC ?= $(HANDOFF)/kaval_tdc.MODE.CORNER.sdc
FLAT_FRONTEND_LIB ?= $(HANDOFF)/readout_frontend_CORNER.lib
FLAT_FRONTEND_EARLY_LIB ?= $(HANDOFF)/readout_frontend_CORNER_early.lib
FLAT_STANDALONE_SDC := 1
else ifeq ($(FLAT_SOURCE),flow)
FLAT_NETLISTS ?= build/tdc_quadrant/6_final.v build/kaval_tdc/6_final.v
FLAT_TOP_SPEF ?= build/kaval_tdc/spef/6_final_CORNER.spef
FLAT_QUADRANT_SPEF ?= build/tdc_quadrant/spef/6_final_CORNER.spef
else ifeq ($(FLAT_SOURCE),signoff)
FLAT_NETLISTS ?= $(SIGNOFF_QUADRANT)/layout/final.v $(SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
FLAT_QUADRANT_SPEF ?= $(SIGNOFF_QUADRANT)/parasitics/CORNER.spef
else
$(error FLAT_SOURCE is handoff, signoff or flow, not $(FLAT_SOURCE))
endif
FLAT_SDC ?= constraints/kaval_tdc.MODE.sdc
FLAT_FRONTEND_LIB ?= views/readout_frontend_CORNER.lib

flat_fill = $(subst MODE,$(2),$(subst CORNER,$(3),$(1)))
FLAT_INPUTS := $(FLAT_NETLISTS) $(FLAT_RAM_LIB) $(sort $(foreach corner,$(FLAT_CORNERS),\
	$(call flat_fill,$(if $(FLAT_DRY),,$(FLAT_TOP_SPEF) $(FLAT_QUADRANT_SPEF)) $(FLAT_FRONTEND_LIB) $(FLAT_FRONTEND_EARLY_LIB),,$(corner)) \
	$(foreach mode,$(FLAT_MODES),$(call flat_fill,$(FLAT_SDC),$(mode),$(corner)))))

# The top's own margins hold on the flat figure too: the ECO's 0.2 ns of
# setup at the slow corner and the hold uncertainty of both levels at the
# fast one. Other sessions keep zero.
FLAT_SETUP_MARGIN.ss_100C_1v60 ?= 0.2
FLAT_HOLD_MARGIN.ff_n40C_1v95 ?= 0.05

flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))
flat_env = MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) OUT=$(FLAT)/$(1) DRY=$(FLAT_DRY) \
  RAM_LIB=$(FLAT_RAM_LIB) FRONTEND_LIB=$(call flat_fill,$(FLAT_FRONTEND_LIB),,$(call flat_corner,$(1))) \
  FRONTEND_EARLY_LIB=$(call flat_fill,$(FLAT_FRONTEND_EARLY_LIB),,$(call flat_corner,$(1))) \
  NETLISTS="$(FLAT_NETLISTS)" SDC=$(call flat_fill,$(FLAT_SDC),$(call flat_mode,$(1)),$(call flat_corner,$(1))) \
  STANDALONE_SDC=$(FLAT_STANDALONE_SDC) \
  SETUP_MARGIN=$(or $(FLAT_SETUP_MARGIN.$(call flat_corner,$(1))),0) HOLD_MARGIN=$(or $(FLAT_HOLD_MARGIN.$(call flat_corner,$(1))),0) \
  TOP_SPEF=$(call flat_fill,$(FLAT_TOP_SPEF),,$(call flat_corner,$(1))) \
  QUADRANT_SPEF=$(call flat_fill,$(FLAT_QUADRANT_SPEF),,$(call flat_corner,$(1)))

.PHONY: flat-timing flat-timing-dry flat-timing-bad flat-timing-early-bad flat-margin-bad frontend-ir frontend-ir-bad

# The sessions run four at a time. A session that stops leaves no summary,
# which the gathering step counts as a failure. The hand-off files are
# brought up to date first, and the checksums of every input are kept with
# the results.
flat-timing: $(if $(filter handoff,$(FLAT_SOURCE)),$(FLAT_INPUTS))
	@rm -f $(FLAT)/summary.txt $(FLAT)/inputs.sha256 $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/summary.txt)
	@mkdir -p $(FLAT)
	sha256sum $(FLAT_INPUTS) > $(FLAT)/inputs.sha256
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 4 $(addprefix $(FLAT)/session-,$(FLAT_SESSIONS))
	@SESSIONS="$(addprefix $(FLAT)/,$(FLAT_SESSIONS))" SUMMARY=$(FLAT)/summary.txt $(FLAT_STA)

$(FLAT)/session-%: FORCE
	$(call run,$(call flat_env,$*) $(FLAT_STA),$(FLAT)/$*/flat.log)

# Placed netlists for a run without parasitics, from copies of the databases
# that the flow may rewrite meanwhile. The databases are not prerequisites,
# so that this target never starts the flow.
flat-timing-dry:
	@mkdir -p $(FLAT)/place
	@for level in kaval_tdc tdc_quadrant; do \
	  test -s build/$$level/4_place.odb || { echo "FAIL: no build/$$level/4_place.odb"; exit 1; }; \
	  cp build/$$level/4_place.odb $(FLAT)/place/$$level.odb; \
	  echo "read_db $(FLAT)/place/$$level.odb; write_verilog $(FLAT)/place/$$level.v.new" | \
	    openroad -no_init -exit > $(FLAT)/place/$$level.log 2>&1; \
	  mv $(FLAT)/place/$$level.v.new $(FLAT)/place/$$level.v; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing FLAT_DRY=1 FLAT=$(FLAT)/dry \
	  FLAT_SOURCE=flow FLAT_NETLISTS="$(FLAT)/place/tdc_quadrant.v $(FLAT)/place/kaval_tdc.v"

# The run must refuse a partition SPEF cut short, as an extraction stopped
# halfway leaves it: the nets it lacks have no parasitics. It must fail a
# code window timed otherwise than the views and constraints intend: on the
# hand-off, sign-off's derate added on top of the early view; elsewhere,
# constraints without the derate that gives the window its early edge. On
# the hand-off it must also refuse constraints that read the sign-off helper.
FLAT_BAD := $(FLAT)/bad
FLAT_BAD_SESSION := func-ss_100C_1v60
flat_bad_sdc = $(call flat_fill,$(FLAT_SDC),$(call flat_mode,$(FLAT_BAD_SESSION)),$(call flat_corner,$(FLAT_BAD_SESSION)))

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@source=$(call flat_fill,$(FLAT_QUADRANT_SPEF),,$(call flat_corner,$(FLAT_BAD_SESSION))); \
	  test -s $$source || { echo "FAIL: no partition SPEF $$source to cut"; exit 1; }; \
	  half=$$(( $$(grep -c '^\*D_NET' $$source) / 2 )); \
	  awk -v half=$$half '/^\*D_NET/ { nets++ } nets > half { exit } { print }' $$source > $(FLAT_BAD)/tdc_quadrant_cut.spef
	@if $(call flat_env,$(FLAT_BAD_SESSION)) OUT=$(FLAT_BAD)/$(FLAT_BAD_SESSION) QUADRANT_SPEF=$(FLAT_BAD)/tdc_quadrant_cut.spef \
	  $(FLAT_STA) > $(FLAT_BAD)/flat.log 2>&1; then \
	  tail -20 $(FLAT_BAD)/flat.log; echo "FAIL: flat timing passed a partition SPEF cut in half"; exit 1; fi
	@grep -q "^FAIL: .* loaded drivers lack parasitics" $(FLAT_BAD)/flat.log || { tail -20 $(FLAT_BAD)/flat.log; exit 1; }
	@grep "^FAIL" $(FLAT_BAD)/flat.log
	@echo "flat-timing-bad: the cut SPEF was refused"
ifeq ($(FLAT_STANDALONE_SDC),1)
	@signoff_sdc=constraints/kaval_tdc.$(call flat_mode,$(FLAT_BAD_SESSION)).sdc; \
	  grep -q 'cell_delay .*get_cells u_frontend\]' $$signoff_sdc || { echo "FAIL: $$signoff_sdc has no derate on u_frontend to add"; exit 1; }; \
	  { cat $(flat_bad_sdc); grep 'cell_delay .*get_cells u_frontend\]' $$signoff_sdc; } > $(FLAT_BAD)/no_window.sdc
	@$(call flat_env,$(FLAT_BAD_SESSION)) OUT=$(FLAT_BAD)/no_window SDC=$(FLAT_BAD)/no_window.sdc \
	  $(FLAT_STA) > $(FLAT_BAD)/no_window.log 2>&1 || { tail -20 $(FLAT_BAD)/no_window.log; exit 1; }
	@grep "frontend_code_window_hold .* fail$$" $(FLAT_BAD)/no_window/summary.txt || \
	  { cat $(FLAT_BAD)/no_window/summary.txt; echo "FAIL: flat timing passed sign-off's derate on top of the early view"; exit 1; }
	@echo "flat-timing-bad: sign-off's derate on top of the early view was refused"
	@if $(call flat_env,$(FLAT_BAD_SESSION)) OUT=$(FLAT_BAD)/helper SDC=constraints/kaval_tdc.$(call flat_mode,$(FLAT_BAD_SESSION)).sdc \
	  $(FLAT_STA) > $(FLAT_BAD)/helper.log 2>&1; then \
	  tail -20 $(FLAT_BAD)/helper.log; echo "FAIL: flat timing passed constraints that read the sign-off helper"; exit 1; fi
	@grep -q "^FAIL: SDC .* reads the sign-off helper" $(FLAT_BAD)/helper.log || { tail -20 $(FLAT_BAD)/helper.log; exit 1; }
	@grep "^FAIL" $(FLAT_BAD)/helper.log
	@echo "flat-timing-bad: the constraints that read the sign-off helper were refused"
else
	@sdc=$(flat_bad_sdc); \
	  grep -q 'get_cells u_frontend\]' $$sdc || { echo "FAIL: $$sdc has no derate on u_frontend to leave out"; exit 1; }; \
	  grep -v 'get_cells u_frontend\]' $$sdc > $(FLAT_BAD)/no_window.sdc
	@$(call flat_env,$(FLAT_BAD_SESSION)) OUT=$(FLAT_BAD)/no_window SDC=$(FLAT_BAD)/no_window.sdc \
	  $(FLAT_STA) > $(FLAT_BAD)/no_window.log 2>&1 || { tail -20 $(FLAT_BAD)/no_window.log; exit 1; }
	@grep "frontend_code_window_hold .* fail$$" $(FLAT_BAD)/no_window/summary.txt || \
	  { cat $(FLAT_BAD)/no_window/summary.txt; echo "FAIL: flat timing passed the code window without its early edge"; exit 1; }
	@echo "flat-timing-bad: the constraints without the code window's early edge were refused"
endif

# The hand-off's session must refuse to run when the front end's early view
# is left out, here by reading its late view in that place. It needs the
# hand-off's netlist, so it is not part of ci.
flat-timing-early-bad:
	@mkdir -p $(FLAT_BAD)
	@late=$(call flat_fill,$(FLAT_FRONTEND_LIB),,$(call flat_corner,$(FLAT_BAD_SESSION))); \
	  test -s $$late || { echo "FAIL: no front-end view $$late"; exit 1; }; \
	  if $(call flat_env,$(FLAT_BAD_SESSION)) STANDALONE_SDC=1 OUT=$(FLAT_BAD)/no_early FRONTEND_EARLY_LIB=$$late \
	    $(FLAT_STA) > $(FLAT_BAD)/no_early.log 2>&1; then \
	    tail -20 $(FLAT_BAD)/no_early.log; echo "FAIL: flat timing ran without the front end's early view"; exit 1; fi
	@grep -q "^FAIL: the front end's codes launch at 4.5.* so its early view was not read" $(FLAT_BAD)/no_early.log || \
	  { tail -20 $(FLAT_BAD)/no_early.log; exit 1; }
	@grep "^FAIL" $(FLAT_BAD)/no_early.log
	@echo "flat-timing-early-bad: the session without the front end's early view was refused"

# The margins must fail a session whose figure misses them. A margin of
# 1 ns is missed by any layout that meets its period with little to spare.
flat_margin_case = $(call flat_env,$(1)) OUT=$(FLAT_BAD)/margin-$(1) $(2)_MARGIN=1.0 \
	  $(FLAT_STA) > $(FLAT_BAD)/margin-$(1).log 2>&1 || { tail -20 $(FLAT_BAD)/margin-$(1).log; exit 1; }; \
	  grep "^$(call flat_mode,$(1)) $(call flat_corner,$(1)) $(3) .* margin_ns 1.000 .* fail$$" $(FLAT_BAD)/margin-$(1)/summary.txt || \
	  { cat $(FLAT_BAD)/margin-$(1)/summary.txt; echo "FAIL: flat timing kept $(3) in $(1) under a 1 ns margin"; exit 1; }

flat-margin-bad:
	@mkdir -p $(FLAT_BAD)
	@$(call flat_margin_case,func-ss_100C_1v60,SETUP,setup)
	@$(call flat_margin_case,func-ff_n40C_1v95,HOLD,hold)
	@if SESSIONS="$(FLAT_BAD)/margin-func-ss_100C_1v60 $(FLAT_BAD)/margin-func-ff_n40C_1v95" \
	  SUMMARY=$(FLAT_BAD)/margin_summary.txt $(FLAT_STA) > /dev/null; then \
	  cat $(FLAT_BAD)/margin_summary.txt; echo "FAIL: the gathered verdict passed a missed margin"; exit 1; fi
	@grep "^FLAT FAIL" $(FLAT_BAD)/margin_summary.txt
	@echo "flat-margin-bad: a setup and a hold figure under their margins were refused"

# The hand-off must time the front end's paths no kinder than the top's
# sign-off on the same layout. Every endpoint that sign-off's slack report
# lists with a front-end code start or a select pin end is compared with flat
# timing's worst front-end path to it. Both time these top-level paths on the
# same netlist and extraction, so 1 ps is left for rounding only, well under
# the 30 ps of the select hold check margin.
FRONTEND_MARGIN_SIGNOFF ?= $(SIGNOFF_TOP)
FRONTEND_MARGIN_TOLERANCE := 0.001
frontend_margin = $(PYTHON) scripts/frontend_margin.py --flat $(1) --signoff $(FRONTEND_MARGIN_SIGNOFF) \
	--layout $(TOP_BUILD)/6_final.odb --tolerance $(FRONTEND_MARGIN_TOLERANCE) $(2)

.PHONY: frontend-margin frontend-margin-bad

frontend-margin:
	@mkdir -p $(FLAT)
	$(call frontend_margin,$(FLAT),$(FLAT_SESSIONS)) | tee $(FLAT)/frontend_margin.txt

# The comparison must refuse the hand-off's constraints with the unity derates
# on u_frontend that replaced sign-off's four before, which drop the window's
# 10%, and the select pins' check margin.
FRONTEND_MARGIN_BAD := $(FLAT_BAD)/unity_derate
FRONTEND_MARGIN_BAD_SESSIONS := func-ss_100C_1v60 func-ff_n40C_1v95

frontend-margin-bad:
	@mkdir -p $(FRONTEND_MARGIN_BAD)
	@for session in $(FRONTEND_MARGIN_BAD_SESSIONS); do \
	  mode=$${session%%-*}; corner=$${session#*-}; sdc=$(HANDOFF)/kaval_tdc.$$mode.$$corner.sdc; \
	  test -s $$sdc || { echo "FAIL: no hand-off constraints $$sdc"; exit 1; }; \
	  grep -q 'cell_delay .*get_cells u_frontend\]' $$sdc || { echo "FAIL: $$sdc has no derate on u_frontend to replace"; exit 1; }; \
	  { grep -v 'get_cells u_frontend\]' $$sdc; \
	    echo "set_timing_derate -early -cell_delay 1.0 [get_cells u_frontend]"; \
	    echo "set_timing_derate -late -cell_delay 1.0 [get_cells u_frontend]"; } > $(FRONTEND_MARGIN_BAD)/$$session.sdc; \
	done
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 FLAT=$(FRONTEND_MARGIN_BAD) \
	  FLAT_SDC=$(FRONTEND_MARGIN_BAD)/MODE-CORNER.sdc $(addprefix $(FRONTEND_MARGIN_BAD)/session-,$(FRONTEND_MARGIN_BAD_SESSIONS))
	@if $(call frontend_margin,$(FRONTEND_MARGIN_BAD),$(FRONTEND_MARGIN_BAD_SESSIONS)) > $(FRONTEND_MARGIN_BAD)/margin.txt 2>&1; then \
	  cat $(FRONTEND_MARGIN_BAD)/margin.txt; echo "FAIL: the comparison passed the hand-off with unity derates on the front end"; exit 1; fi
	@grep -q "^FAIL: func-ss_100C_1v60 code window hold: .* kinder than sign-off" $(FRONTEND_MARGIN_BAD)/margin.txt || \
	  { cat $(FRONTEND_MARGIN_BAD)/margin.txt; exit 1; }
	@grep -q "^FAIL: func-ff_n40C_1v95 select hold: .* kinder than sign-off" $(FRONTEND_MARGIN_BAD)/margin.txt || \
	  { cat $(FRONTEND_MARGIN_BAD)/margin.txt; exit 1; }
	@cat $(FRONTEND_MARGIN_BAD)/margin.txt
	@echo "frontend-margin-bad: the hand-off with unity derates on the front end was refused"

# static drop at the front end's supply pins, from the top's sign-off IR check
FRONTEND_IR := $(SIGNOFF_TOP)/ir
FRONTEND_IR_CASES := tests/cases/frontend_ir

frontend-ir:
	@mkdir -p $(FLAT)
	$(PYTHON) scripts/frontend_ir.py $(FRONTEND_IR) | tee $(FLAT)/frontend_ir.txt

# drop per supply net summed over the top and the partition, against the
# specification's 3% per rail
.PHONY: ir-levels ir-levels-bad
ir-levels:
	@mkdir -p $(FLAT)
	$(PYTHON) scripts/ir_levels.py $(SIGNOFF_TOP)/ir $(SIGNOFF_QUADRANT)/ir | tee $(FLAT)/ir_levels.txt

# the check must refuse a sum over 3% and a single level
ir-levels-bad:
	@mkdir -p $(FLAT)
	@if $(PYTHON) scripts/ir_levels.py $(FRONTEND_IR_CASES)/pass $(FRONTEND_IR_CASES)/over_limit > $(FLAT)/ir_levels_over.txt; then \
	  cat $(FLAT)/ir_levels_over.txt; echo "FAIL: the summed IR check passed 3.37%"; exit 1; fi
	@grep -q "^VPWR .* fail " $(FLAT)/ir_levels_over.txt || { cat $(FLAT)/ir_levels_over.txt; exit 1; }
	@if $(PYTHON) scripts/ir_levels.py $(FRONTEND_IR_CASES)/pass > $(FLAT)/ir_levels_single.txt; then \
	  cat $(FLAT)/ir_levels_single.txt; echo "FAIL: the summed IR check passed one level"; exit 1; fi
	@cat $(FLAT)/ir_levels_over.txt $(FLAT)/ir_levels_single.txt
	@echo "ir-levels-bad: the sum over 3% and the single level were refused"

# The check must pass a drop within 2% and refuse one above it, and a file
# without the front end's rows.
frontend-ir-bad:
	@mkdir -p $(FLAT)
	@$(PYTHON) scripts/frontend_ir.py $(FRONTEND_IR_CASES)/pass
	@for case in over_limit no_frontend; do \
	  if $(PYTHON) scripts/frontend_ir.py $(FRONTEND_IR_CASES)/$$case > $(FLAT)/frontend_ir_$$case.txt; then \
	    cat $(FLAT)/frontend_ir_$$case.txt; echo "FAIL: the IR check passed $$case"; exit 1; fi; \
	done
	@grep -q "^VPWR .* fail$$" $(FLAT)/frontend_ir_over_limit.txt || { cat $(FLAT)/frontend_ir_over_limit.txt; exit 1; }
	@grep -q "no row for u_frontend/VPWR" $(FLAT)/frontend_ir_no_frontend.txt || { cat $(FLAT)/frontend_ir_no_frontend.txt; exit 1; }
	@cat $(FLAT)/frontend_ir_over_limit.txt $(FLAT)/frontend_ir_no_frontend.txt
	@echo "frontend-ir-bad: the drop above 2% and the file without the front end were refused"

# Partition views against flat timing. The five worst paths of each port
# group into or out of a partition are found on the top's layout with the
# views, then timed again flat through the partition netlists, at the slow
# corner for setup and at the fast one for hold. Both levels read the same
# top and partition extractions. The top's SPEF is that of the ECO's last
# round, the one extraction of its final database in every build.
AGREEMENT := $(FLAT)/views
AGREEMENT_CASES := ss_100C_1v60-max ff_n40C_1v95-min
AGREEMENT_LIMIT_PS := 20
AGREEMENT_VIEWS ?= $(QUADRANT)/views
AGREEMENT_QUADRANT_NETLIST ?= $(QUADRANT)/6_final.v
AGREEMENT_TOP_SPEF ?= $(TOP_BUILD)/spef/eco_6_final_CORNER.spef
AGREEMENT_QUADRANT_SPEF ?= $(QUADRANT_SIGNOFF_EXTRACT)/parasitics/CORNER.spef
AGREEMENT_STA := scripts/view_agreement.tcl

# $(1) folder, $(2) views folder; each case leaves its exit status
agreement_run = for case in $(AGREEMENT_CASES); do \
	  corner=$${case%-*}; side=$${case\#*-}; folder=$(1)/$$case; mkdir -p $$folder; rm -f $$folder/status; \
	  top_spef=$(subst CORNER,$$corner,$(AGREEMENT_TOP_SPEF)); quadrant_spef=$(subst CORNER,$$corner,$(AGREEMENT_QUADRANT_SPEF)); \
	  for file in $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(AGREEMENT_QUADRANT_NETLIST) $(2)/tdc_quadrant_$$corner.lib $$top_spef $$quadrant_spef; do \
	    test -s $$file || { echo "FAIL: no $$file"; exit 1; }; done; \
	  echo "$$folder"; rm -f $$folder/table.txt $$folder/paths.*.flat.rpt; \
	  env ROLE=views CORNER=$$corner SIDE=$$side OUT=$$folder/paths.txt SOURCE=$(TOP_BUILD)/6_final.odb \
	    SDC=constraints/kaval_tdc.func.sdc SPEF=$$top_spef \
	    "MACRO_LIBS_$$corner=$(FLAT_RAM_LIB) views/readout_frontend_$$corner.lib $(2)/tdc_quadrant_$$corner.lib" \
	    $(OPENROAD) $(AGREEMENT_STA) > $$folder/views.log 2>&1 || { tail -20 $$folder/views.log; echo "FAIL: $$folder/views.log"; exit 1; }; \
	  if ROLE=flat CORNER=$$corner SIDE=$$side PATHS=$$folder/paths.txt TABLE=$$folder/table.txt LIMIT_PS=$(AGREEMENT_LIMIT_PS) \
	    RAM_LIB=$(FLAT_RAM_LIB) FRONTEND_LIB=views/readout_frontend_$$corner.lib SDC=constraints/kaval_tdc.func.sdc \
	    NETLISTS="$(AGREEMENT_QUADRANT_NETLIST) $(TOP_BUILD)/6_final.v" TOP_SPEF=$$top_spef QUADRANT_SPEF=$$quadrant_spef \
	    sta -no_init -exit $(AGREEMENT_STA) > $$folder/flat.log 2>&1; \
	  then echo 0 > $$folder/status; else echo $$? > $$folder/status; fi; \
	  test -s $$folder/table.txt || { tail -20 $$folder/flat.log; echo "FAIL: $$folder/flat.log has no result"; exit 1; }; \
	  cat $$folder/table.txt; grep "^FAIL" $$folder/flat.log || true; \
	done

.PHONY: views-agreement views-agreement-bad views-slews

# Slews that the top gives the partition pins, from which the views' table
# points are chosen. A report, not a check.
views-slews:
	@for case in $(AGREEMENT_CASES); do \
	  corner=$${case%-*}; folder=$(AGREEMENT)/slews; mkdir -p $$folder; \
	  env CORNER=$$corner SOURCE=$(TOP_BUILD)/6_final.odb SDC=constraints/kaval_tdc.func.sdc \
	    SPEF=$(subst CORNER,$$corner,$(AGREEMENT_TOP_SPEF)) \
	    "MACRO_LIBS_$$corner=$(FLAT_RAM_LIB) views/readout_frontend_$$corner.lib $(AGREEMENT_VIEWS)/tdc_quadrant_$$corner.lib" \
	    $(OPENROAD) scripts/partition_slews.tcl > $$folder/$$corner.log 2>&1 || { tail -20 $$folder/$$corner.log; exit 1; }; \
	  sed -n '/^corner /,$$p' $$folder/$$corner.log; \
	done

# Top and partition are read as they stand in the build, and neither is a
# prerequisite, so that this target never starts the flow.
views-agreement:
	@$(call agreement_run,$(AGREEMENT),$(AGREEMENT_VIEWS))
	@if grep -qv '^0$$' $(foreach case,$(AGREEMENT_CASES),$(AGREEMENT)/$(case)/status); then \
	  echo "FAIL: views and flat timing differ by more than $(AGREEMENT_LIMIT_PS) ps"; exit 1; fi
	@echo "views-agreement: within $(AGREEMENT_LIMIT_PS) ps in $(AGREEMENT_CASES)"

# The check must refuse views whose check arcs are not derated, as the
# model writer leaves them.
views-agreement-bad:
	@mkdir -p $(AGREEMENT)/bad/plain
	@for corner in $(sort $(foreach case,$(AGREEMENT_CASES),$(firstword $(subst -, ,$(case))))); do \
	  PLAIN_CHECKS=1 TOP=tdc_quadrant CORNER=$$corner SOURCE=$(QUADRANT)/6_final.odb SDC=constraints/tdc_quadrant.func.sdc \
	    SPEF=$(subst CORNER,$$corner,$(AGREEMENT_QUADRANT_SPEF)) LIBERTY=$(AGREEMENT)/bad/plain/tdc_quadrant_$$corner.lib \
	    $(OPENROAD) flow/abstract.tcl > $(AGREEMENT)/bad/plain/$$corner.log 2>&1 || \
	    { tail -20 $(AGREEMENT)/bad/plain/$$corner.log; exit 1; }; \
	done
	@$(call agreement_run,$(AGREEMENT)/bad,$(AGREEMENT)/bad/plain)
	@if ! grep -qv '^0$$' $(foreach case,$(AGREEMENT_CASES),$(AGREEMENT)/bad/$(case)/status); then \
	  echo "FAIL: the agreement check passed views without derated check arcs"; exit 1; fi
	@grep -h " fail$$" $(foreach case,$(AGREEMENT_CASES),$(AGREEMENT)/bad/$(case)/flat.log)
	@echo "views-agreement-bad: the views without derated check arcs were refused"
