HANDOFF := build/handoff
HANDOFF_RUN := build/handoff_run
SIGNOFF_RUNS := build/signoff
HANDOFF_LEVELS := kaval_tdc tdc_quadrant
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_init -exit

# the partition's port budgets, read after its functional constraints
QUADRANT_BUDGET_SDC := constraints/tdc_quadrant.budget.sdc

# each level's build folder, the constraints that its sign-off reads in each
# mode, in order, and the macro views that it is timed with
handoff_build.kaval_tdc := $(TOP_BUILD)
handoff_build.tdc_quadrant := $(QUADRANT)
handoff_sdc.kaval_tdc.func := constraints/kaval_tdc.func.sdc
handoff_sdc.kaval_tdc.shift := constraints/kaval_tdc.shift.sdc
handoff_sdc.tdc_quadrant.func := constraints/tdc_quadrant.func.sdc $(QUADRANT_BUDGET_SDC)
handoff_sdc.tdc_quadrant.shift := constraints/tdc_quadrant.shift.sdc
handoff_libs.kaval_tdc = $(call top_macro_libs,$(1),views)
handoff_libs.tdc_quadrant =

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(HANDOFF)/$(level).$(mode).$(corner).sdc)))
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_VIEWS := $(foreach cell,kaval_tdc tdc_quadrant readout_frontend,\
	$(HANDOFF)/$(cell).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(cell)_$(corner).lib))
HANDOFF_FILES := $(HANDOFF)/kaval_tdc.gds $(HANDOFF)/kaval_tdc.v $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-bad

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

$(HANDOFF_RUN)/stamps/gds.sig: flow/handoff_gds.py FORCE
	$(call signature)

$(HANDOFF_RUN)/stamps/netlist.sig: flow/handoff_netlist.tcl flow/common.tcl FORCE
	$(call signature)

$(HANDOFF_RUN)/stamps/sdc.sig: flow/handoff_sdc.tcl flow/common.tcl FORCE
	$(call signature)

$(HANDOFF_RUN)/stamps/views.sig: flow/abstract.tcl flow/common.tcl FORCE
	$(call signature)

# The top's GDS already holds the partitions' and the RAMs' layouts, and the
# front end as an empty cell, so it is copied once it is seen to stand alone.
$(HANDOFF)/kaval_tdc.gds: $(TOP_BUILD)/6_final.gds $(HANDOFF_RUN)/stamps/gds.sig
	$(call run,$(PYTHON) flow/handoff_gds.py --gds $< --top kaval_tdc --black-box readout_frontend \
	  --macro tdc_quadrant --macro $(RAM) --out $@,$(HANDOFF_RUN)/logs/gds.log)

# One netlist: the partition's module from its final stage, then the top's.
# Each final netlist is written with its database, which stands for it here.
$(HANDOFF)/kaval_tdc.v: $(TOP_BUILD)/6_final.odb $(QUADRANT)/6_final.odb $(RAM_LIB) $(FRONTEND_LIBS) $(HANDOFF_RUN)/stamps/netlist.sig
	$(call run,CORNER=ss_100C_1v60 TOP_NETLIST=$(TOP_BUILD)/6_final.v QUADRANT_NETLIST=$(QUADRANT)/6_final.v \
	  RAM_LIB=$(RAM_LIB) FRONTEND_LIB=views/readout_frontend_ss_100C_1v60.lib NETLIST=$@ \
	  $(HANDOFF_STA) flow/handoff_netlist.tcl,$(HANDOFF_RUN)/logs/netlist.log)

# Parasitics are sign-off's own extraction, which its timing read, with the
# kit's via resistances. Its run folder must hold the final database.
define handoff_spef
$(HANDOFF)/$(1)_%.spef: $(SIGNOFF_RUNS)/$(1)/parasitics/%.spef $(handoff_build.$(1))/6_final.odb
	@cmp -s $(SIGNOFF_RUNS)/$(1)/layout/final.odb $(handoff_build.$(1))/6_final.odb || \
	  { echo "FAIL: $(SIGNOFF_RUNS)/$(1) was not run on $(handoff_build.$(1))/6_final.odb; run its sign-off again"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level))))

# Every file is secondary in this flow, and make would skip a missing
# secondary file whose target is otherwise up to date.
.NOTINTERMEDIATE: $(SIGNOFF_RUNS)/%.spef $(QUADRANT_BUDGET_SDC)

$(SIGNOFF_RUNS)/%.spef:
	@echo "FAIL: no $@; the hand-off takes sign-off's extraction, so sign-off must run on the final database first"; exit 1

$(QUADRANT_BUDGET_SDC):
	@echo "FAIL: no $@; the partition's hand-off constraints resolve its port budgets, which are not written yet"; exit 1

# Constraints with the port delays as numbers, one file a level, mode and
# corner, since the mean clock arrival differs by corner. The second session
# times the written file and compares every port's slack with that under
# sign-off's constraints. The constraint files come first, so that a missing
# one stops make before anything else is brought up to date.
handoff_sdc_env = CORNER=$(3) SOURCE=$(handoff_build.$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)_$(3).spef \
	SDC="$(handoff_sdc.$(1).$(2))" RESULT=$(HANDOFF)/$(1).$(2).$(3).sdc SLACKS=$(HANDOFF_RUN)/slacks/$(1).$(2).$(3).txt \
	MACRO_LIBS_$(3)="$(call handoff_libs.$(1),$(3))"

define handoff_sdc_rule
$(HANDOFF)/$(1).$(2).$(3).sdc: $(handoff_sdc.$(1).$(2)) $(handoff_build.$(1))/6_final.odb $(HANDOFF)/$(1)_$(3).spef \
	  $(call handoff_libs.$(1),$(3)) $(HANDOFF_RUN)/stamps/sdc.sig
	$$(call run,$(call handoff_sdc_env,$(1),$(2),$(3)) $$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_RUN)/logs/sdc_$(1).$(2).$(3).log)
	$$(call run,CHECK=1 $(call handoff_sdc_env,$(1),$(2),$(3)) $$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_RUN)/logs/sdc_check_$(1).$(2).$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# the top's abstract and timing views, one corner a session, from the
# hand-off constraints with no driver on clk
$(HANDOFF)/kaval_tdc.lef: $(TOP_BUILD)/6_final.odb $(HANDOFF_RUN)/stamps/views.sig
	$(call run,SOURCE=$< LEF=$@ $(OPENROAD) flow/abstract.tcl,$(HANDOFF_RUN)/logs/abstract.log)

$(HANDOFF)/kaval_tdc_%.lib: $(TOP_BUILD)/6_final.odb $(HANDOFF)/kaval_tdc_%.spef $(HANDOFF)/kaval_tdc.func.%.sdc \
	  $(RAM_LIB) views/readout_frontend_%.lib $(QUADRANT)/views/tdc_quadrant_%.lib $(HANDOFF_RUN)/stamps/views.sig
	$(call run,TOP=kaval_tdc CORNER=$* SOURCE=$< SPEF=$(HANDOFF)/kaval_tdc_$*.spef SDC=$(HANDOFF)/kaval_tdc.func.$*.sdc \
	  LIBERTY=$@ MACRO_LIBS_$*="$(call top_macro_libs,$*,views)" $(OPENROAD) flow/abstract.tcl,$(HANDOFF_RUN)/logs/views_$*.log)

# the partition's views, with which the top was signed off, and the front end's
$(HANDOFF)/tdc_quadrant.lef: $(QUADRANT)/views/tdc_quadrant.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tdc_quadrant_%.lib: $(QUADRANT)/views/tdc_quadrant_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/readout_frontend.lef: views/readout_frontend.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/readout_frontend_%.lib: views/readout_frontend_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The checks must refuse the top's slow-corner constraints timed at the fast
# corner, a GDS whose RAM has lost its layout, and a partition without its
# budget file.
HANDOFF_CASES := $(HANDOFF_RUN)/cases

handoff-bad: $(HANDOFF)/kaval_tdc.func.ss_100C_1v60.sdc $(HANDOFF)/kaval_tdc.func.ff_n40C_1v95.sdc $(TOP_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_CASES)
	@if CHECK=1 $(call handoff_sdc_env,kaval_tdc,func,ff_n40C_1v95) RESULT=$(HANDOFF)/kaval_tdc.func.ss_100C_1v60.sdc \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_CASES)/slow_at_fast.log 2>&1; then \
	  tail -5 $(HANDOFF_CASES)/slow_at_fast.log; echo "FAIL: the check passed slow-corner constraints at the fast corner"; exit 1; fi
	@grep -q "^FAIL: .* port slacks of .* differ" $(HANDOFF_CASES)/slow_at_fast.log || { tail -20 $(HANDOFF_CASES)/slow_at_fast.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/slow_at_fast.log
	@echo "handoff-bad: the slow-corner constraints at the fast corner were refused"
	$(PYTHON) tests/cases/empty_cell.py $(TOP_BUILD)/6_final.gds $(RAM) $(HANDOFF_CASES)/ram_empty.gds
	@if $(PYTHON) flow/handoff_gds.py --gds $(HANDOFF_CASES)/ram_empty.gds --top kaval_tdc --black-box readout_frontend \
	    --macro tdc_quadrant --macro $(RAM) --out $(HANDOFF_CASES)/ram_empty_copy.gds > $(HANDOFF_CASES)/ram_empty.log 2>&1; then \
	  cat $(HANDOFF_CASES)/ram_empty.log; echo "FAIL: the check passed a GDS whose RAM has no layout"; exit 1; fi
	@grep -q "^FAIL: 1 cells have no layout: $(RAM)" $(HANDOFF_CASES)/ram_empty.log || { cat $(HANDOFF_CASES)/ram_empty.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/ram_empty.log
	@echo "handoff-bad: the GDS without the RAM's layout was refused"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -S HANDOFF=$(HANDOFF_CASES)/handoff \
	    QUADRANT_BUDGET_SDC=$(HANDOFF_CASES)/absent.budget.sdc \
	    $(HANDOFF_CASES)/handoff/tdc_quadrant.func.ss_100C_1v60.sdc > $(HANDOFF_CASES)/no_budget.log 2>&1; then \
	  cat $(HANDOFF_CASES)/no_budget.log; echo "FAIL: the hand-off was made without the partition's budgets"; exit 1; fi
	@grep -q "^FAIL: no $(HANDOFF_CASES)/absent.budget.sdc" $(HANDOFF_CASES)/no_budget.log || { cat $(HANDOFF_CASES)/no_budget.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/no_budget.log
	@echo "handoff-bad: the partition without its budget file was refused"
