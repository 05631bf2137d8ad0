# Timing ECO rounds on the routed database, each timed on the previous
# round's extraction at ss and ff. A round with nothing to mend copies its
# database.
.PHONY: eco-quadrant eco-top

ECO_FROM := 6_3_antenna
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95

eco-quadrant: $(QUADRANT)/6_final.odb
eco-top: $(TOP_BUILD)/6_final.odb

# The partition repairs hold to its sign-off target of 0.05 ns at ff (the
# flat hold margin, which covers its own paths) plus the worst spread seen
# between the ECO's last round and sign-off, 9 ps, rounded up to 0.06 ns.
#
#   level      build                    last round   sign-off   spread (ns)
#   partition  release 1.2              +0.058       +0.049     0.009
#   partition  integration, old budgets +0.058       +0.058     0.000
#   top        release 1.2              +0.080       +0.078     0.002
#   top        integration              +0.078       +0.079     -0.001
#
# The partition's 9 ps lay on scan_in, whose minimum input delay of
# -0.10 ns comes from the budget SDC. The partition's rounds therefore read
# the budget SDC after the functional one, as sign-off's func mode does, so
# that the margins are judged on sign-off's constraints.
QUADRANT_ECO_SDC := constraints/tdc_quadrant.func.sdc constraints/tdc_quadrant.budget.sdc
# Capacitance is judged 3% under each limit, twice the 1.5% by which
# sign-off's extraction of the spare-cell development layout exceeded the
# ECO's own on one pin (an xnor2_1 at 40.88 fF against 40.29 fF at ss).
QUADRANT_ECO_OPTIONS := SPLIT_CLOCK_NETS=1 ECO_HOLD_MARGIN=0.06 CAPACITANCE_MARGIN=0.03
# At the top, data nets over 0.70 ns of extracted slew at ss are cut, and a
# clock net over the 0.75 ns limit fails the round. The trunk must stay
# under 0.45 ns. Hold is repaired to 0.07 ns, which leaves 10 ps for the
# spread between a changed net's estimate and its extraction.
TOP_ECO_OPTIONS := SPLIT_CLOCK_NETS=1 ROUTED_SLEW_NS=0.70 ROUTED_SLEW_CLOCK_NS=0.75 TRUNK_SLEW_NS=0.45 \
	ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.07
# The last round also sizes the buffers on the path to a partition input
# that comes within 0.05 ns of its budget (below).
TOP_BUDGET_OPTIONS := BUDGET_MARGIN=0.05

# The top's incremental routes in the ECO are capped by the global route's
# spots: $(1) level folder, $(2) round's result name, $(3) its log. A round
# with nothing to mend routes nothing and says so in its log, which is then
# taken in place of the route's congestion table.
ECO_UNROUTED := so the database is written unchanged
define eco_congestion_cap
$(if $(filter $(TOP_BUILD),$(1)),$$(TOP_CONGESTION_CAP) --incremental --unrouted "$(ECO_UNROUTED)" \
	  --report $(1)/reports/eco_$(2)_congestion.rpt --log $(1)/logs/$(3).log | tee -a $(1)/logs/$(3).log)
endef

# The router keeps the report name of -start_incremental, and a later route
# in the same session (repair_antennas' own) wrote the database's congestion
# markers to a file whose name was garbage ("\004", 704 bytes, in the
# repository's root), which then stopped the hand-off as an untracked file.
# Files that a round leaves in the root are listed and removed.
define eco_stray_files
	@ls -A | comm -13 $(1) - > $(1).new; \
	  while IFS= read -r name; do \
	    [ -f "$$$$name" ] || continue; \
	    echo "eco: removed $$$$(wc -c < "$$$$name") bytes that the round wrote to the stray file '$$$$(printf %q "$$$$name")' in the root"; \
	    rm -f -- "$$$$name"; \
	  done < $(1).new; rm -f $(1) $(1).new
endef

# round 1: $(1) level folder, $(2) SDC, $(3) layers, $(4) options and views
define eco_first_round
$(1)/spef/$(ECO_FROM)_%.spef: $(1)/$(ECO_FROM).odb $(1)/stamps/extract.sig
	$$(call run,SOURCE=$$< CORNER=$$* SPEF=$$@ $(4) $$(OPENROAD) flow/extract.tcl,$(1)/logs/6_4_extract_$$*.log)

$(1)/6_4_eco.odb: $(1)/$(ECO_FROM).odb $(foreach corner,$(ECO_CORNERS),$(1)/spef/$(ECO_FROM)_$(corner).spef) $(1)/stamps/eco.sig
	@rm -f $(1)/reports/eco_6_4_eco_congestion.rpt
	@ls -A > $(1)/logs/6_4_eco.root
	$$(call run,SOURCE=$$< RESULT=$$@ DEF=$(1)/6_4_eco.def VERILOG=$(1)/6_4_eco.v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(1)/spef/$(ECO_FROM)_$(corner).spef) \
	  SDC="$(2)" REPORTS=$(1)/reports ROUTING_LAYERS=$(3) $(4) \
	  $$(OPENROAD) flow/eco.tcl,$(1)/logs/6_4_eco.log)
	$(call eco_stray_files,$(1)/logs/6_4_eco.root)
	$(call eco_congestion_cap,$(1),6_4_eco,6_4_eco)
endef

# a later round, from the previous round's database and the extraction that
# it made: $(1) to $(4) as above, $(5) previous result, $(6) this round's
# result, $(7) its log
define eco_next_round
$(1)/$(6).odb: $(1)/$(5).odb $(1)/stamps/eco.sig
	@rm -f $(1)/reports/eco_$(6)_congestion.rpt
	@ls -A > $(1)/logs/$(7).root
	$$(call run,SOURCE=$$< RESULT=$$@ DEF=$(1)/$(6).def VERILOG=$(1)/$(6).v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(1)/spef/eco_$(5)_$(corner).spef) \
	  SDC="$(2)" REPORTS=$(1)/reports ROUTING_LAYERS=$(3) $(4) $(if $(filter 6_final,$(6)),ECO_LAST_ROUND=1) \
	  $$(OPENROAD) flow/eco.tcl,$(1)/logs/$(7).log)
	$(call eco_stray_files,$(1)/logs/$(7).root)
	$(call eco_congestion_cap,$(1),$(6),$(7))
endef

# quadrant
$(QUADRANT)/stamps/eco.sig: flow/eco.tcl flow/common.tcl $(QUADRANT_ECO_SDC) $(QUADRANT_SDC) FORCE
	$(call signature,$(QUADRANT_ECO_OPTIONS))

$(eval $(call eco_first_round,$(QUADRANT),$(QUADRANT_ECO_SDC),met1-met4,$(QUADRANT_ECO_OPTIONS)))
$(eval $(call eco_next_round,$(QUADRANT),$(QUADRANT_ECO_SDC),met1-met4,$(QUADRANT_ECO_OPTIONS),6_4_eco,6_final,6_5_eco))

# top, with the views of the routed partition
$(TOP_BUILD)/stamps/eco.sig: flow/eco.tcl flow/common.tcl flow/congestion_cap.py $(TOP_CONGESTION_SPOTS) $(TOP_SDC) $(RAM_LIB) $(FRONTEND_LIBS) \
	  scripts/port_budgets.tcl $(BUDGET_SDC) \
	  $(foreach corner,$(CORNERS),$(QUADRANT)/views/tdc_quadrant_$(corner).lib) FORCE
	$(call signature,$(TOP_ECO_OPTIONS) $(TOP_BUDGET_OPTIONS))

$(eval $(call eco_first_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS)))
$(eval $(call eco_next_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS),6_4_eco,6_5_eco,6_5_eco))
# Round 3, for what round 2's routes changed and for the partitions' input
# budgets, measured on round 2's database and extraction at ss as
# make check-budgets measures them on sign-off's. A pin within
# BUDGET_MARGIN of its budget has its path's buffers sized up.
TOP_ECO_BUDGETS := $(TOP_BUILD)/reports/eco_budgets_6_5_eco.txt
$(TOP_ECO_BUDGETS): $(TOP_BUILD)/6_5_eco.odb $(QUADRANT)/reports/clock_ss_100C_1v60.txt $(BUDGET_SDC) scripts/port_budgets.tcl
	$(call run,MODE=func CORNER=ss_100C_1v60 SOURCE=$< SPEF=$(TOP_BUILD)/spef/eco_6_5_eco_ss_100C_1v60.spef \
	  SDC=constraints/kaval_tdc.func.sdc QUADRANT_CLOCK=$(QUADRANT)/reports/clock_ss_100C_1v60.txt REPORT=$@ \
	  MACRO_LIBS_ss_100C_1v60="$(call top_macro_libs,ss_100C_1v60,views)" \
	  $(OPENROAD) scripts/port_budgets.tcl,$(TOP_BUILD)/logs/6_6_budgets.log)

$(TOP_BUILD)/6_final.odb: $(TOP_ECO_BUDGETS)
$(eval $(call eco_next_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS) \
  BUDGET_TABLE=$(TOP_ECO_BUDGETS) BUDGET_SDC=$(BUDGET_SDC) $(TOP_BUDGET_OPTIONS),6_5_eco,6_final,6_6_eco))

# The ECO must refuse a clock net over its slew limit rather than cut it:
# the partition's antenna-stage database, with a clock limit of 0.05 ns.
.PHONY: eco-clock-slew-bad
eco-clock-slew-bad: $(QUADRANT)/$(ECO_FROM).odb $(foreach corner,$(ECO_CORNERS),$(QUADRANT)/spef/$(ECO_FROM)_$(corner).spef)
	@mkdir -p $(QUADRANT)/cases
	@if SOURCE=$< RESULT=$(QUADRANT)/cases/clock_slew.odb DEF=$(QUADRANT)/cases/clock_slew.def VERILOG=$(QUADRANT)/cases/clock_slew.v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(QUADRANT)/spef/$(ECO_FROM)_$(corner).spef) \
	  SDC=constraints/tdc_quadrant.func.sdc REPORTS=$(QUADRANT)/cases ROUTING_LAYERS=met1-met4 \
	  ROUTED_SLEW_NS=5 ROUTED_SLEW_CLOCK_NS=0.05 $(OPENROAD) flow/eco.tcl > $(QUADRANT)/cases/clock_slew.log 2>&1; then \
	  tail -5 $(QUADRANT)/cases/clock_slew.log; echo "FAIL: the ECO passed clock nets over a 0.05 ns limit"; exit 1; fi
	@grep -q "clock nets over 0.05 ns of routed slew, which the ECO does not cut" $(QUADRANT)/cases/clock_slew.log || \
	  { tail -5 $(QUADRANT)/cases/clock_slew.log; echo "FAIL: the ECO stopped for another reason"; exit 1; }
	@grep -o "[0-9]* clock nets over 0.05 ns of routed slew" $(QUADRANT)/cases/clock_slew.log
	@echo "eco-clock-slew-bad: the ECO refused the clock nets over their limit"

# The last round must refuse a database under its margins: the partition's
# first-round result and its extraction, with a hold margin of 0.5 ns.
.PHONY: eco-margin-bad
eco-margin-bad: $(QUADRANT)/6_4_eco.odb
	@mkdir -p $(QUADRANT)/cases
	@if SOURCE=$< RESULT=$(QUADRANT)/cases/margin.odb DEF=$(QUADRANT)/cases/margin.def VERILOG=$(QUADRANT)/cases/margin.v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(QUADRANT)/spef/eco_6_4_eco_$(corner).spef) \
	  SDC=constraints/tdc_quadrant.func.sdc REPORTS=$(QUADRANT)/cases ROUTING_LAYERS=met1-met4 \
	  $(QUADRANT_ECO_OPTIONS) ECO_HOLD_MARGIN=0.5 ECO_LAST_ROUND=1 $(OPENROAD) flow/eco.tcl > $(QUADRANT)/cases/margin.log 2>&1; then \
	  tail -5 $(QUADRANT)/cases/margin.log; echo "FAIL: the last ECO round passed under a hold margin of 0.5 ns"; exit 1; fi
	@grep -q "last ECO round: hold slack [-0-9.]* ns at ff_[A-Za-z0-9_]* under the round's margin of 0.5 ns" $(QUADRANT)/cases/margin.log || \
	  { tail -5 $(QUADRANT)/cases/margin.log; echo "FAIL: the last ECO round stopped for another reason"; exit 1; }
	@grep -o "hold slack [-0-9.]* ns at ff_[A-Za-z0-9_]* under the round's margin of 0.5 ns" $(QUADRANT)/cases/margin.log
	@echo "eco-margin-bad: the last round refused a hold margin that it cannot meet"
