HANDOFF := build/handoff
HANDOFF_RUN := build/handoff_run
SIGNOFF_RUNS := build/signoff
HANDOFF_LEVELS := kaval_tdc tdc_quadrant
HANDOFF_STA := sta -no_init -exit

# Each level's build folder, its sign-off configuration and the macro views
# that it is timed with. An ECO hands over its own folders and
# configurations by these names (eco/eco1.mk).
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_QUADRANT ?= $(QUADRANT)
HANDOFF_TOP_CONFIG ?= signoff/kaval_tdc.toml
HANDOFF_QUADRANT_CONFIG ?= signoff/tdc_quadrant.toml
handoff_build.kaval_tdc := $(HANDOFF_TOP)
handoff_build.tdc_quadrant := $(HANDOFF_QUADRANT)
handoff_config.kaval_tdc := $(HANDOFF_TOP_CONFIG)
handoff_config.tdc_quadrant := $(HANDOFF_QUADRANT_CONFIG)
handoff_macro_libs = $(RAM_LIB) views/readout_frontend_$(1).lib $(HANDOFF_QUADRANT)/views/tdc_quadrant_$(1).lib
handoff_libs.kaval_tdc = $(call handoff_macro_libs,$(1))
handoff_libs.tdc_quadrant =

# The modes and their constraint lists are read from the configuration and
# its includes, which add up, as one word a mode (name:first.sdc:second.sdc).
# A mode with per-mode corners or variables, or a path with a pattern, is
# refused, since the hand-off would write it otherwise than sign-off reads it.
define handoff_modes_py
import sys, tomllib
pending = [sys.argv[1]]
modes = []
while pending:
    with open(pending.pop(), "rb") as file:
        config = tomllib.load(file)
    include = config.get("include", [])
    pending += [include] if isinstance(include, str) else include
    modes += config.get("mode", [])
if not modes:
    sys.exit(sys.argv[1] + ": no [[mode]]")
for mode in modes:
    files = mode.get("sdc", [])
    if set(mode) != {"name", "sdc"} or not files or any(set(name) & set("*$$: ") for name in files):
        sys.exit(sys.argv[1] + ": cannot hand off mode " + repr(mode))
print(" ".join(":".join([mode["name"]] + mode["sdc"]) for mode in modes))
endef

define handoff_read
handoff_modes_read.$(1) := $$(shell $$(PYTHON) -c '$$(handoff_modes_py)' $$(handoff_config.$(1)))
ifneq ($$(.SHELLSTATUS),0)
handoff_modes_read.$(1) :=
endif
endef

# Under bash, make joins the lines of a $(shell) command, so the
# configuration is read under /bin/sh and the flow's shell is put back.
handoff_shell := $(SHELL)
handoff_shell_flags := $(.SHELLFLAGS)
SHELL := /bin/sh
.SHELLFLAGS := -c
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_read,$(level))))
SHELL := $(handoff_shell)
.SHELLFLAGS := $(handoff_shell_flags)

handoff_modes = $(foreach entry,$(handoff_modes_read.$(1)),$(firstword $(subst :, ,$(entry))))
handoff_sdc = $(wordlist 2,99,$(subst :, ,$(filter $(2):%,$(handoff_modes_read.$(1)))))
handoff_sdc_files := $(sort $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(call handoff_sdc,$(level),$(mode)))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(foreach corner,$(CORNERS),\
	$(HANDOFF)/$(level).$(mode).$(corner).sdc)))
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_VIEWS := $(foreach cell,kaval_tdc tdc_quadrant readout_frontend,\
	$(HANDOFF)/$(cell).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(cell)_$(corner).lib))
HANDOFF_FRONTEND := $(foreach corner,$(CORNERS),$(HANDOFF)/readout_frontend_$(corner)_early.lib) $(HANDOFF)/readout_frontend_power.csv
HANDOFF_FILES := $(HANDOFF)/kaval_tdc.gds $(HANDOFF)/kaval_tdc.v $(HANDOFF_VIEWS) $(HANDOFF_FRONTEND) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-bad handoff-lists handoff-lists-bad handoff-sums-bad

$(HANDOFF_RUN)/stamps/gds.sig: flow/handoff_gds.py FORCE
	$(call signature)

$(HANDOFF_RUN)/stamps/netlist.sig: flow/handoff_netlist.tcl flow/common.tcl FORCE
	$(call signature)

$(HANDOFF_RUN)/stamps/views.sig: flow/abstract.tcl flow/pin_antenna.py flow/common.tcl FORCE
	$(call signature)

# The top's GDS already holds the partitions' and the RAMs' layouts, and the
# front end as an empty cell, so it is copied once it is seen to stand alone.
$(HANDOFF)/kaval_tdc.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_RUN)/stamps/gds.sig
	$(call run,$(PYTHON) flow/handoff_gds.py --gds $< --top kaval_tdc --black-box readout_frontend \
	  --macro tdc_quadrant --macro $(RAM) --out $@,$(HANDOFF_RUN)/logs/gds.log)

# One netlist: the partition's module from its final stage, then the top's.
# Each final netlist is written with its database, which stands for it here.
$(HANDOFF)/kaval_tdc.v: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_QUADRANT)/6_final.odb $(RAM_LIB) $(FRONTEND_LIBS) $(HANDOFF_RUN)/stamps/netlist.sig
	$(call run,CORNER=ss_100C_1v60 TOP_NETLIST=$(HANDOFF_TOP)/6_final.v QUADRANT_NETLIST=$(HANDOFF_QUADRANT)/6_final.v \
	  RAM_LIB=$(RAM_LIB) FRONTEND_LIB=views/readout_frontend_ss_100C_1v60.lib NETLIST=$@ \
	  $(HANDOFF_STA) flow/handoff_netlist.tcl,$(HANDOFF_RUN)/logs/netlist.log)

# The parasitics' date is that of the newest commit that changes a file the
# build reads. Records are left out, so that a commit of runs, documents or
# the README hands over the same folder.
HANDOFF_RECORDS := runs doc README.md
handoff_pathspec := . $(foreach path,$(HANDOFF_RECORDS),':(exclude)$(path)')
HANDOFF_DATE := $(shell git log -1 --format=%cd --date=format:'%H:%M:%S %A %B %d, %Y' -- $(handoff_pathspec) 2>/dev/null)
handoff_shallow := $(shell git rev-parse --is-shallow-repository 2>/dev/null)
handoff_changes := $(shell git status --porcelain -- $(handoff_pathspec) 2>/dev/null)

# A tree with uncommitted changes to what the build reads is refused, because
# its folder would carry a commit's date for files that no commit holds. A
# development hand-off is made with HANDOFF_DIRTY=1. It then holds
# uncommitted.txt, which SHA256SUMS lists, and its parasitics' date says
# "uncommitted".
HANDOFF_DIRTY ?= 0
handoff_dirty := $(and $(handoff_changes),$(filter 1,$(HANDOFF_DIRTY)))
HANDOFF_STAMP := $(HANDOFF_DATE)$(if $(handoff_dirty), uncommitted)
HANDOFF_MARKER := $(if $(handoff_dirty),$(HANDOFF)/uncommitted.txt)
HANDOFF_LIST = $(HANDOFF_FILES) $(HANDOFF_MARKER)

$(HANDOFF_RUN)/tree.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(HANDOFF_DATE)" || { echo "FAIL: no commit date for the build's files; the hand-off needs a git checkout"; exit 1; }
	@[ "$(handoff_shallow)" = false ] || \
	  { echo "FAIL: a shallow clone cannot date the hand-off's parasitics; fetch the whole history"; exit 1; }
	@{ git rev-parse HEAD; git status --porcelain -- $(handoff_pathspec); } > $@.new
	@if [ $$(wc -l < $@.new) -gt 1 ]; then \
	  if [ "$(HANDOFF_DIRTY)" != 1 ]; then tail -n +2 $@.new; rm $@.new; \
	    echo "FAIL: uncommitted changes to files that the build reads (above); commit them, or make a marked development hand-off with HANDOFF_DIRTY=1"; exit 1; fi; \
	  git diff HEAD -- $(handoff_pathspec) | sha256sum | sed 's/ .*/  changes to tracked files/' >> $@.new; \
	  echo "handoff: development hand-off from uncommitted changes, marked in $(HANDOFF)/uncommitted.txt"; \
	else rm -f $(HANDOFF)/uncommitted.txt; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/uncommitted.txt: $(HANDOFF_RUN)/tree.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_RUN)/stamps/spef_date.sig: FORCE
	$(call signature,$(HANDOFF_STAMP))

# The tree is checked as the makefile is read when the hand-off is a goal,
# since under -j make starts the stages' signatures beside the check's rule
# even past a .WAIT.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_DATE),)
$(error FAIL: no commit date for the build's files; the hand-off needs a git checkout)
endif
ifneq ($(handoff_shallow),false)
$(error FAIL: a shallow clone cannot date the hand-off's parasitics; fetch the whole history)
endif
ifneq ($(handoff_changes),)
ifneq ($(HANDOFF_DIRTY),1)
handoff_listed := $(shell git status --porcelain -- $(handoff_pathspec) >&2)
$(error FAIL: uncommitted changes to files that the build reads (above); commit them, or make a marked development hand-off with HANDOFF_DIRTY=1)
endif
endif
endif

# The folder is checked against the list and its SHA256SUMS after every
# hand-off, also when make wrote nothing, since a file removed or changed by
# hand can leave every target up to date.
handoff: $(HANDOFF_RUN)/tree.txt $(HANDOFF)/SHA256SUMS
	@$(PYTHON) flow/handoff_verify.py $(HANDOFF) $(notdir $(HANDOFF_LIST))

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES) $(HANDOFF_MARKER) $(HANDOFF_RUN)/sdc_lists.txt $(HANDOFF_RUN)/stamps/spef_date.sig
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_LIST)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_LIST)) files in $(HANDOFF)"

# A file made on its own is not written before the tree is checked. A file
# removed by hand is written again, since make would otherwise skip it as an
# up-to-date secondary.
$(HANDOFF_FILES) $(HANDOFF)/SHA256SUMS: | $(HANDOFF_RUN)/tree.txt
.NOTINTERMEDIATE: $(HANDOFF_FILES)

# Parasitics are sign-off's own extraction, which its timing read, with the
# kit's via resistances. Its run folder must hold the final database. The
# extraction's date gives way to the stamp above, so that two builds of one
# commit hand over the same files.
define handoff_spef
$(HANDOFF)/$(1)_%.spef: $(SIGNOFF_RUNS)/$(1)/parasitics/%.spef $(handoff_build.$(1))/6_final.odb $(HANDOFF_RUN)/stamps/spef_date.sig
	@cmp -s $(SIGNOFF_RUNS)/$(1)/layout/final.odb $(handoff_build.$(1))/6_final.odb || \
	  { echo "FAIL: $(SIGNOFF_RUNS)/$(1) was not run on $(handoff_build.$(1))/6_final.odb; run its sign-off again"; exit 1; }
	@mkdir -p $$(@D)
	sed '1,10s/^\*DATE ".*"$$$$/*DATE "$(HANDOFF_STAMP)"/' $$< > $$@.new
	@head -10 $$@.new | grep -qxF '*DATE "$(HANDOFF_STAMP)"' || { rm $$@.new; echo "FAIL: no *DATE line in the first lines of $$<"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level))))

# Every file is secondary in this flow, and make would skip a missing
# secondary file whose target is otherwise up to date.
.NOTINTERMEDIATE: $(SIGNOFF_RUNS)/%.spef $(handoff_sdc_files)

$(SIGNOFF_RUNS)/%.spef:
	@echo "FAIL: no $@; the hand-off takes sign-off's extraction, so sign-off must run on the final database first"; exit 1

$(foreach file,$(handoff_sdc_files),$(eval $(file): ; \
	@echo "FAIL: no $$@, which sign-off's configuration lists among a mode's constraints"; exit 1))

# Constraints with the port delays as numbers, one file a level, mode and
# corner, since the mean clock arrival differs by corner. The second session
# times the written file and compares every port's slack with that under
# sign-off's constraints. The constraint files come first, so that a missing
# one stops make before anything else is brought up to date.
handoff_sdc_env = CORNER=$(3) SOURCE=$(handoff_build.$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)_$(3).spef \
	SDC="$(call handoff_sdc,$(1),$(2))" RESULT=$(HANDOFF)/$(1).$(2).$(3).sdc SLACKS=$(HANDOFF_RUN)/slacks/$(1).$(2).$(3).txt \
	MACRO_LIBS_$(3)="$(call handoff_libs.$(1),$(3))"

# A mode's signature holds its list, so a file added to or dropped from the
# configuration writes that mode again even when the file's date is older.
define handoff_sdc_stamp
$(HANDOFF_RUN)/stamps/sdc.$(1).$(2).sig: flow/handoff_sdc.tcl flow/common.tcl $(call handoff_sdc,$(1),$(2)) FORCE
	$$(call signature,$(call handoff_sdc,$(1),$(2)))
endef

define handoff_sdc_rule
$(HANDOFF)/$(1).$(2).$(3).sdc: $(call handoff_sdc,$(1),$(2)) $(handoff_build.$(1))/6_final.odb $(HANDOFF)/$(1)_$(3).spef \
	  $(call handoff_libs.$(1),$(3)) $(HANDOFF_RUN)/stamps/sdc.$(1).$(2).sig
	$$(call run,$(call handoff_sdc_env,$(1),$(2),$(3)) $$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_RUN)/logs/sdc_$(1).$(2).$(3).log)
	$$(call run,CHECK=1 $(call handoff_sdc_env,$(1),$(2),$(3)) $$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_RUN)/logs/sdc_check_$(1).$(2).$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),\
	$(eval $(call handoff_sdc_stamp,$(level),$(mode))) \
	$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Each written file names on its first line the constraints that it was
# resolved from. They must be sign-off's list for that level and mode, in
# order, so a file left from an older list or made by hand is refused. The
# comparison runs on every hand-off, also when no file was written again.
define handoff_lists_check
	@mkdir -p $(dir $(1))
	@failed=0; : > $(1).new; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(if $(call handoff_modes,$(level)),,echo "FAIL: no modes read from $(handoff_config.$(level))"; failed=1;) \
	  $(foreach mode,$(call handoff_modes,$(level)),$(foreach corner,$(CORNERS),\
	    file=$(HANDOFF)/$(level).$(mode).$(corner).sdc; \
	    written=$$(sed -n 's|^# generated by flow/handoff_sdc.tcl from \(.*\) at $(corner)$$|\1|p;q' $$file | sed 's/, / /g'); \
	    echo "$(level) $(mode) $(corner): $$written" >> $(1).new; \
	    if [ "$$written" != "$(call handoff_sdc,$(level),$(mode))" ]; then \
	      echo "FAIL: $$file was resolved from [$$written], but sign-off reads [$(call handoff_sdc,$(level),$(mode))] in $(level)'s $(mode) mode ($(handoff_config.$(level)))"; \
	      failed=1; fi;))) \
	if [ $$failed != 0 ]; then rm $(1).new; exit 1; fi
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
	@echo "handoff: $$(wc -l < $(1)) constraint files, each resolved from its mode's list in $(foreach level,$(HANDOFF_LEVELS),$(handoff_config.$(level)))"
endef

$(HANDOFF_RUN)/sdc_lists.txt: $(HANDOFF_SDCS) FORCE
	$(call handoff_lists_check,$@)

handoff-lists:
	$(call handoff_lists_check,$(HANDOFF_RUN)/sdc_lists.txt)

# the top's abstract and timing views, one corner a session, from the
# hand-off constraints with no driver on clk
$(HANDOFF)/kaval_tdc.lef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_RUN)/stamps/views.sig
	$(call abstract_lef,$<,$@,$(HANDOFF_RUN)/logs/abstract,$(HANDOFF_RUN)/pin_antenna.csv)

$(HANDOFF)/kaval_tdc_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF)/kaval_tdc_%.spef $(HANDOFF)/kaval_tdc.func.%.sdc \
	  $(RAM_LIB) views/readout_frontend_%.lib $(HANDOFF_QUADRANT)/views/tdc_quadrant_%.lib $(HANDOFF_RUN)/stamps/views.sig
	$(call run,TOP=kaval_tdc CORNER=$* SOURCE=$< SPEF=$(HANDOFF)/kaval_tdc_$*.spef SDC=$(HANDOFF)/kaval_tdc.func.$*.sdc \
	  LIBERTY=$@ MACRO_LIBS_$*="$(call handoff_macro_libs,$*)" $(OPENROAD) flow/abstract.tcl,$(HANDOFF_RUN)/logs/views_$*.log)

# the partition's views, with which the top was signed off, and the front
# end's early and late views
$(HANDOFF)/tdc_quadrant.lef: $(HANDOFF_QUADRANT)/views/tdc_quadrant.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tdc_quadrant_%.lib: $(HANDOFF_QUADRANT)/views/tdc_quadrant_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/readout_frontend.lef: views/readout_frontend.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/readout_frontend_%.lib: views/readout_frontend_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the front end's supply current, which its views leave to sign-off's limits
$(HANDOFF)/readout_frontend_power.csv: views/readout_frontend_power.csv
	@mkdir -p $(@D)
	cp $< $@

# The checks must refuse the top's slow-corner constraints timed at the fast
# corner, a GDS whose RAM has lost its layout, top constraints without the
# front end's derates or without its early one, and the cases below.
HANDOFF_CASES := $(HANDOFF_RUN)/cases

handoff-bad: handoff-lists-bad $(HANDOFF)/kaval_tdc.func.ss_100C_1v60.sdc $(HANDOFF)/kaval_tdc.func.ff_n40C_1v95.sdc $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(HANDOFF_CASES)
	@if CHECK=1 $(call handoff_sdc_env,kaval_tdc,func,ff_n40C_1v95) RESULT=$(HANDOFF)/kaval_tdc.func.ss_100C_1v60.sdc \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_CASES)/slow_at_fast.log 2>&1; then \
	  tail -5 $(HANDOFF_CASES)/slow_at_fast.log; echo "FAIL: the check passed slow-corner constraints at the fast corner"; exit 1; fi
	@grep -q "^FAIL: .* port slacks of .* differ" $(HANDOFF_CASES)/slow_at_fast.log || { tail -20 $(HANDOFF_CASES)/slow_at_fast.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/slow_at_fast.log
	@echo "handoff-bad: the slow-corner constraints at the fast corner were refused"
	$(PYTHON) tests/cases/empty_cell.py $(HANDOFF_TOP)/6_final.gds $(RAM) $(HANDOFF_CASES)/ram_empty.gds
	@if $(PYTHON) flow/handoff_gds.py --gds $(HANDOFF_CASES)/ram_empty.gds --top kaval_tdc --black-box readout_frontend \
	    --macro tdc_quadrant --macro $(RAM) --out $(HANDOFF_CASES)/ram_empty_copy.gds > $(HANDOFF_CASES)/ram_empty.log 2>&1; then \
	  cat $(HANDOFF_CASES)/ram_empty.log; echo "FAIL: the check passed a GDS whose RAM has no layout"; exit 1; fi
	@grep -q "^FAIL: 1 cells have no layout: $(RAM)" $(HANDOFF_CASES)/ram_empty.log || { cat $(HANDOFF_CASES)/ram_empty.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/ram_empty.log
	@echo "handoff-bad: the GDS without the RAM's layout was refused"
	@grep -v 'get_cells u_frontend\]' constraints/kaval_tdc.func.sdc > $(HANDOFF_CASES)/no_frontend_derate.sdc
	@if $(call handoff_sdc_env,kaval_tdc,func,ss_100C_1v60) SDC=$(HANDOFF_CASES)/no_frontend_derate.sdc \
	    RESULT=$(HANDOFF_CASES)/no_frontend_derate.out.sdc SLACKS=$(HANDOFF_CASES)/no_frontend_derate.slacks \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_CASES)/no_frontend_derate.log 2>&1; then \
	  tail -5 $(HANDOFF_CASES)/no_frontend_derate.log; echo "FAIL: the hand-off wrote constraints with no front-end derate to replace"; exit 1; fi
	@grep -q "^FAIL: no derate on u_frontend" $(HANDOFF_CASES)/no_frontend_derate.log || { tail -20 $(HANDOFF_CASES)/no_frontend_derate.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/no_frontend_derate.log
	@echo "handoff-bad: constraints without the front end's derate to replace were refused"
	@grep -v 'early -cell_delay .*get_cells u_frontend\]' constraints/kaval_tdc.func.sdc > $(HANDOFF_CASES)/no_early_derate.sdc
	@if $(call handoff_sdc_env,kaval_tdc,func,ss_100C_1v60) SDC=$(HANDOFF_CASES)/no_early_derate.sdc \
	    RESULT=$(HANDOFF_CASES)/no_early_derate.out.sdc SLACKS=$(HANDOFF_CASES)/no_early_derate.slacks \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_CASES)/no_early_derate.log 2>&1; then \
	  tail -5 $(HANDOFF_CASES)/no_early_derate.log; echo "FAIL: the hand-off wrote constraints with no early edge for the front end"; exit 1; fi
	@grep -q "^FAIL: no early cell delay derate on u_frontend" $(HANDOFF_CASES)/no_early_derate.log || { tail -20 $(HANDOFF_CASES)/no_early_derate.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_CASES)/no_early_derate.log
	@echo "handoff-bad: constraints without the front end's early derate were refused"

# These need no layout. Files whose first lines name sign-off's lists pass,
# and must be refused once the partition's shift list lacks its last file
# (the budgets). A configuration that names an absent constraint file must
# stop the hand-off before anything is built. That make runs one job at a
# time, since in parallel it would start the layout's stages beside the
# missing file. A mode that the hand-off cannot write as sign-off reads it
# (here one limited to some corners) must stop the comparison.
HANDOFF_LIST_CASE := $(HANDOFF_CASES)/lists
handoff_comma := ,
handoff_space := $(subst ,, )
handoff_joined = $(subst $(handoff_space),$(handoff_comma)$(handoff_space),$(strip $(1)))
handoff_short := $(call handoff_sdc,tdc_quadrant,shift)
handoff_short := $(filter-out $(lastword $(handoff_short)),$(handoff_short))

handoff-lists-bad:
	@rm -rf $(HANDOFF_LIST_CASE) && mkdir -p $(HANDOFF_LIST_CASE)/handoff
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(foreach corner,$(CORNERS),\
	  echo "# generated by flow/handoff_sdc.tcl from $(call handoff_joined,$(call handoff_sdc,$(level),$(mode))) at $(corner)" \
	    > $(HANDOFF_LIST_CASE)/handoff/$(level).$(mode).$(corner).sdc;))) true
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HANDOFF=$(HANDOFF_LIST_CASE)/handoff \
	  HANDOFF_RUN=$(HANDOFF_LIST_CASE)/run handoff-lists > $(HANDOFF_LIST_CASE)/same.log 2>&1 || \
	  { cat $(HANDOFF_LIST_CASE)/same.log; echo "FAIL: the check refused files made from sign-off's own lists"; exit 1; }
	@$(foreach corner,$(CORNERS),\
	  echo "# generated by flow/handoff_sdc.tcl from $(call handoff_joined,$(handoff_short)) at $(corner)" \
	    > $(HANDOFF_LIST_CASE)/handoff/tdc_quadrant.shift.$(corner).sdc;) true
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HANDOFF=$(HANDOFF_LIST_CASE)/handoff \
	    HANDOFF_RUN=$(HANDOFF_LIST_CASE)/run handoff-lists > $(HANDOFF_LIST_CASE)/short.log 2>&1; then \
	  cat $(HANDOFF_LIST_CASE)/short.log; echo "FAIL: the check passed the partition's shift constraints without its budgets"; exit 1; fi
	@[ $$(grep -c "^FAIL: .*/tdc_quadrant\.shift\.[A-Za-z0-9_]*\.sdc was resolved from \[$(handoff_short)\], but sign-off reads" \
	    $(HANDOFF_LIST_CASE)/short.log) = $(words $(CORNERS)) ] || { cat $(HANDOFF_LIST_CASE)/short.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_LIST_CASE)/short.log
	@echo "handoff-lists-bad: the partition's shift constraints without its budgets were refused"
	@sed 's|"constraints/tdc_quadrant.budget.sdc"|"$(HANDOFF_LIST_CASE)/absent.budget.sdc"|g' signoff/tdc_quadrant.toml \
	  > $(HANDOFF_LIST_CASE)/absent_budget.toml
	@grep -q absent.budget.sdc $(HANDOFF_LIST_CASE)/absent_budget.toml || \
	  { echo "FAIL: signoff/tdc_quadrant.toml names no constraints/tdc_quadrant.budget.sdc to replace"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -S -j 1 HANDOFF=$(HANDOFF_LIST_CASE)/handoff_absent \
	    handoff_config.tdc_quadrant=$(HANDOFF_LIST_CASE)/absent_budget.toml \
	    $(HANDOFF_LIST_CASE)/handoff_absent/tdc_quadrant.func.ss_100C_1v60.sdc > $(HANDOFF_LIST_CASE)/absent.log 2>&1; then \
	  cat $(HANDOFF_LIST_CASE)/absent.log; echo "FAIL: the hand-off was made without the partition's budgets"; exit 1; fi
	@grep -q "^FAIL: no $(HANDOFF_LIST_CASE)/absent.budget.sdc" $(HANDOFF_LIST_CASE)/absent.log || \
	  { cat $(HANDOFF_LIST_CASE)/absent.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_LIST_CASE)/absent.log
	@echo "handoff-lists-bad: a configuration naming an absent budget file was refused"
	@sed 's|^name = "shift"$$|&\ncorners = ["ss_100C_1v60"]|' signoff/tdc_quadrant.toml > $(HANDOFF_LIST_CASE)/shift_corners.toml
	@grep -q "^corners = " $(HANDOFF_LIST_CASE)/shift_corners.toml || \
	  { echo "FAIL: signoff/tdc_quadrant.toml has no shift mode to limit"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory HANDOFF=$(HANDOFF_LIST_CASE)/handoff \
	    HANDOFF_RUN=$(HANDOFF_LIST_CASE)/run handoff_config.tdc_quadrant=$(HANDOFF_LIST_CASE)/shift_corners.toml \
	    handoff-lists > $(HANDOFF_LIST_CASE)/shift_corners.log 2>&1; then \
	  cat $(HANDOFF_LIST_CASE)/shift_corners.log; echo "FAIL: the hand-off read a mode limited to some corners"; exit 1; fi
	@grep -q "^FAIL: no modes read from $(HANDOFF_LIST_CASE)/shift_corners.toml" $(HANDOFF_LIST_CASE)/shift_corners.log || \
	  { cat $(HANDOFF_LIST_CASE)/shift_corners.log; exit 1; }
	@grep "cannot hand off\|^FAIL" $(HANDOFF_LIST_CASE)/shift_corners.log
	@echo "handoff-lists-bad: a mode limited to some corners was refused"

# The folder check needs no layout: a scratch folder holds one small file
# for each name on the hand-off list and must pass, and then be refused with
# a file removed, a file changed and a file added.
HANDOFF_SUMS_CASE := $(HANDOFF_CASES)/sums
handoff_sums_names = $(notdir $(HANDOFF_FILES))
handoff_sums_verify = $(PYTHON) flow/handoff_verify.py $(HANDOFF_SUMS_CASE)/folder $(handoff_sums_names) > $(HANDOFF_SUMS_CASE)/$(1).log 2>&1

define handoff_sums_reset
	@rm -rf $(HANDOFF_SUMS_CASE)/folder && mkdir -p $(HANDOFF_SUMS_CASE)/folder
	@cd $(HANDOFF_SUMS_CASE)/folder && for name in $(handoff_sums_names); do echo $$name > $$name; done && \
	  sha256sum $(handoff_sums_names) > SHA256SUMS
endef

define handoff_sums_refused
	@if $(call handoff_sums_verify,$(1)); then cat $(HANDOFF_SUMS_CASE)/$(1).log; echo "FAIL: the folder check passed $(2)"; exit 1; fi
	@grep -q "^FAIL: .*$(3)" $(HANDOFF_SUMS_CASE)/$(1).log || { cat $(HANDOFF_SUMS_CASE)/$(1).log; exit 1; }
	@grep "^FAIL" $(HANDOFF_SUMS_CASE)/$(1).log
	@echo "handoff-sums-bad: $(2) was refused"
endef

handoff-sums-bad:
	@[ $(words $(handoff_sums_names)) -gt 0 ] || { echo "FAIL: the hand-off list is empty"; exit 1; }
	$(call handoff_sums_reset)
	@$(call handoff_sums_verify,same) || { cat $(HANDOFF_SUMS_CASE)/same.log; echo "FAIL: the folder check refused a whole folder"; exit 1; }
	@cat $(HANDOFF_SUMS_CASE)/same.log
	@rm $(HANDOFF_SUMS_CASE)/folder/$(firstword $(handoff_sums_names))
	$(call handoff_sums_refused,removed,a folder without $(firstword $(handoff_sums_names)),$(firstword $(handoff_sums_names)) is missing)
	$(call handoff_sums_reset)
	@echo changed >> $(HANDOFF_SUMS_CASE)/folder/$(lastword $(handoff_sums_names))
	$(call handoff_sums_refused,changed,a changed $(lastword $(handoff_sums_names)),$(lastword $(handoff_sums_names)) differs from its SHA256SUMS entry)
	$(call handoff_sums_reset)
	@echo extra > $(HANDOFF_SUMS_CASE)/folder/extra.lib
	$(call handoff_sums_refused,added,a file off the list,extra.lib is in the folder but not in the hand-off list)
