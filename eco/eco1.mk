# ECO 1, the dropped update of an error at its limit, from the repository root
#
# The frozen design's sources stay as they are. The change lives in
# eco/eco1.patch, which is applied to a copy of rtl, model, tb, tests and doc
# in build/eco1/src, and every target here reads that copy.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREES := rtl model tb tests doc
ECO1_TREE_FILES := $(shell find $(ECO1_TREES) -type f -not -path '*/__pycache__/*')
ECO1_VERILATOR := verilator

.PHONY: eco1 eco1-bad eco1-src eco1-vectors-release eco1-vectors-release-bad eco1-model eco1-engine eco1-engine-bad eco1-patch-bad eco1-applied-bad eco1-bench \
	eco1-mutants eco1-synth eco1-function

eco1: eco1-vectors-release eco1-model eco1-engine eco1-bench eco1-mutants eco1-synth
eco1-bad: eco1-patch-bad eco1-applied-bad eco1-engine-bad eco1-vectors-release-bad

# copy and patch
# The patch must apply exactly, with no fuzz. The vectors are generated again
# in the copy by its patched generators, because the release's vectors hold
# reference events at the error limit, which the patched model drops.
#
# Run inside a git work tree, git apply takes the patch's paths from the
# top of that tree and skips every file outside the current folder with no
# error; a build folder inside the checkout lies in the work tree. The
# ceiling ends git's search for a repository at the copy, so the patch
# applies to the copy wherever the build folder lies. Every file that the
# patch names must then differ from the repository's.
ECO1_GIT = GIT_CEILING_DIRECTORIES="$$(cd $(1)/.. && pwd -P)" git -C $(1)

ECO1_APPLY = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO1_TREES) $(1)/ && \
	find $(1) -name __pycache__ -prune -exec rm -rf {} + && $(if $(2),$(2) &&) \
	$(ECO1_GIT) apply --check $(CURDIR)/$(ECO1_PATCH) && $(ECO1_GIT) apply $(CURDIR)/$(ECO1_PATCH) && \
	$(call ECO1_APPLIED,$(1))

# every file that the patch names differs from the repository's or is new: $(1) copy
ECO1_APPLIED = { files=$$($(ECO1_GIT) apply --numstat $(CURDIR)/$(ECO1_PATCH) | cut -f3) && [ -n "$$files" ] || \
	  { echo "FAIL: no file named by the patch could be read"; exit 1; }; \
	for path in $$files; do \
	  [ -f $(1)/$$path ] || { echo "FAIL: $(1)/$$path is missing after the patch"; exit 1; }; \
	  ! cmp -s $$path $(1)/$$path || { echo "FAIL: the patch left $(1)/$$path as the repository's"; exit 1; }; \
	done; \
	echo "eco1: the patch changed all $$(echo $$files | wc -w) files that it names in $(1)"; }

eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCH) $(ECO1_TREE_FILES)
	@mkdir -p $(ECO1)/logs
	$(call ECO1_APPLY,$(ECO1_SRC),)
	cd $(ECO1_SRC) && $(PYTHON) tb/make_vectors.py > $(CURDIR)/$(ECO1)/logs/vectors.log 2>&1 \
	  || { tail -5 $(CURDIR)/$(ECO1)/logs/vectors.log; echo "FAIL: the patched vectors"; exit 1; }
	cd $(ECO1_SRC) && $(PYTHON) tests/make_rls_corner_vectors.py >> $(CURDIR)/$(ECO1)/logs/vectors.log 2>&1 \
	  || { tail -5 $(CURDIR)/$(ECO1)/logs/vectors.log; echo "FAIL: the patched corner vectors"; exit 1; }
	grep -E "within|differ|updates|miss" $(ECO1)/logs/vectors.log
	touch $@

# The copy's vectors come from the same generators as the repository's: run
# unpatched, they give the locked vectors byte for byte. The copy's own
# vectors, from the patched model, must differ.
ECO1_RELEASE_VECTORS := $(ECO1)/release_vectors

# compares the locked vectors with those in the folders vectors and rls_corners of a root
ECO1_COMPARE = count=0; for file in tests/cases/vectors/*.hex tests/cases/rls_corners/*.hex; do \
	  other=$(1)/$$(basename $$(dirname $$file))/$$(basename $$file); \
	  cmp -s $$file $$other || { echo "FAIL: $$other differs from $$file"; exit 1; }; \
	  count=$$((count + 1)); \
	done; \
	[ $$count -gt 0 ] || { echo "FAIL: no vector files"; exit 1; }; \
	echo "$$count vector files equal"

eco1-vectors-release:
	@rm -rf $(ECO1_RELEASE_VECTORS) && mkdir -p $(ECO1_RELEASE_VECTORS)/vectors $(ECO1_RELEASE_VECTORS)/rls_corners $(ECO1)/logs
	@$(PYTHON) tb/make_vectors.py --out $(ECO1_RELEASE_VECTORS)/vectors > $(ECO1)/logs/release_vectors.log 2>&1 && \
	  $(PYTHON) tests/make_rls_corner_vectors.py --out $(ECO1_RELEASE_VECTORS)/rls_corners >> $(ECO1)/logs/release_vectors.log 2>&1 \
	  || { tail -5 $(ECO1)/logs/release_vectors.log; echo "FAIL: eco1-vectors-release: a generator failed"; exit 1; }
	@( $(call ECO1_COMPARE,$(ECO1_RELEASE_VECTORS)) ) | sed 's/^/eco1-vectors-release: /'

eco1-vectors-release-bad: $(ECO1_SRC)/applied
	@if ( $(call ECO1_COMPARE,$(ECO1_SRC)/tests/cases) ) > $(ECO1)/logs/vectors_bad.log 2>&1; then \
	  echo "FAIL: eco1-vectors-release-bad: the patched vectors were taken for the locked ones"; exit 1; fi
	@echo "eco1-vectors-release-bad: refused, $$(grep -m1 '^FAIL' $(ECO1)/logs/vectors_bad.log)"

# a copy that the patch did not change must be refused
ECO1_UNPATCHED := $(ECO1)/unpatched

eco1-applied-bad:
	@mkdir -p $(ECO1)/logs
	@rm -rf $(ECO1_UNPATCHED) && mkdir -p $(ECO1_UNPATCHED) && cp -r $(ECO1_TREES) $(ECO1_UNPATCHED)/
	@if ( $(call ECO1_APPLIED,$(ECO1_UNPATCHED)) ) > $(ECO1)/logs/applied_bad.log 2>&1; then \
	  cat $(ECO1)/logs/applied_bad.log; echo "FAIL: eco1-applied-bad: a copy without the patch was taken for the patched one"; exit 1; fi
	@grep -q "^FAIL: the patch left .* as the repository's" $(ECO1)/logs/applied_bad.log || \
	  { cat $(ECO1)/logs/applied_bad.log; echo "FAIL: eco1-applied-bad: refused for another reason"; exit 1; }
	@echo "eco1-applied-bad: refused, $$(grep -m1 '^FAIL' $(ECO1)/logs/applied_bad.log)"

# a copy whose engine lost one line of the patch's context must be refused
ECO1_PATCH_BAD := $(ECO1)/patch_bad

eco1-patch-bad:
	@mkdir -p $(ECO1)/logs
	@if ( $(call ECO1_APPLY,$(ECO1_PATCH_BAD),sed -i '/correction_column <= read_column;/d' $(ECO1_PATCH_BAD)/rtl/rls_engine.sv) ) \
	    > $(ECO1)/logs/patch_bad.log 2>&1; then \
	  echo "FAIL: eco1-patch-bad: the patch applied to an engine that lacks its context"; exit 1; fi
	@grep -q "patch does not apply" $(ECO1)/logs/patch_bad.log || \
	  { tail -5 $(ECO1)/logs/patch_bad.log; echo "FAIL: eco1-patch-bad: refused for another reason"; exit 1; }
	@echo "eco1-patch-bad: $$(grep -m1 'patch does not apply' $(ECO1)/logs/patch_bad.log)"

# model
eco1-model: $(ECO1_SRC)/applied
	@cd $(ECO1_SRC) && $(PYTHON) tests/test_model.py > $(CURDIR)/$(ECO1)/logs/model.log 2>&1 \
	  || { grep -A5 "^FAIL" $(CURDIR)/$(ECO1)/logs/model.log; echo "FAIL: eco1-model"; exit 1; }
	@echo "eco1-model: $$(tail -1 $(ECO1)/logs/model.log)"

# The engine alone, with events at every edge, every second and third edge and
# one at a time behind a closed gate. At each edge with an event in the last
# stage, update_valid must be set exactly when that event's e lies inside its
# limits, with its own column and theta'.
ECO1_ENGINE := $(ECO1)/engine
ECO1_ENGINE_RTL := rtl/clock_gate.sv rtl/pipeline_delay.sv rtl/pipelined_multiplier.sv rtl/rls_divider.sv
ECO1_ENGINE_FLAGS = $(subst --top-module kaval_tdc_tb,--top-module rls_engine_limits_tb,$(VERILATOR_FLAGS))

# builds and runs the engine bench: folder, engine RTL
define eco1_engine_run
	@mkdir -p $(1)
	$(ECO1_VERILATOR) $(ECO1_ENGINE_FLAGS) --Mdir $(1)/obj $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v \
	  $(ECO1_SRC)/tests/rls_engine_limits_tb.sv $(addprefix $(ECO1_SRC)/,$(ECO1_ENGINE_RTL)) $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/bench > $(1)/run.log 2>&1 || true
endef

# the verdict of a bench log: the last line that is neither a tool report nor a figure
ECO1_VERDICT = grep -v '^- \|^FIGURE \|^ *$$' $(1) | tail -1

eco1-engine: $(ECO1_SRC)/applied
	$(call eco1_engine_run,$(ECO1_ENGINE),$(ECO1_SRC)/rtl/rls_engine.sv)
	@if grep -q 'BENCH FAIL' $(ECO1_ENGINE)/run.log || [ "$$($(call ECO1_VERDICT,$(ECO1_ENGINE)/run.log))" != "BENCH PASS" ]; then \
	  grep -m3 'BENCH FAIL' $(ECO1_ENGINE)/run.log; echo "FAIL: eco1-engine"; exit 1; fi
	@echo "eco1-engine: $$(grep 'events:' $(ECO1_ENGINE)/run.log)"

# Mutants of the changed logic, each in a copy of the patched engine. Every
# one must fail the engine bench and the chip bench's rls_corners run.
ECO1_MUTANT_lower := s/gain_error == 24'h800000/gain_error == 24'h800001/
ECO1_MUTANT_upper := s/gain_error == 24'h7fffff/gain_error == 24'h7ffffe/
ECO1_MUTANT_either := s/(gain_error == 24'h800000) | (gain_error == 24'h7fffff)/(gain_error == 24'h800000) \& (gain_error == 24'h7fffff)/
ECO1_MUTANT_lower_only := s/ | (gain_error == 24'h7fffff);/;/
ECO1_MUTANT_upper_only := s/(gain_error == 24'h800000) | //
ECO1_MUTANT_read_stuck := s/read_limited <= gain_limited;/read_limited <= 1'b0;/
ECO1_MUTANT_early := s/tail_valid\[TAIL_STAGES-1\] & ~correction_limited/tail_valid[TAIL_STAGES-1] \& ~read_limited/
ECO1_MUTANT_inverted := s/& ~correction_limited/\& correction_limited/
ECO1_MUTANT_or := s/tail_valid\[TAIL_STAGES-1\] & ~correction_limited/tail_valid[TAIL_STAGES-1] | ~correction_limited/
ECO1_MUTANT_release := s/ & ~correction_limited;/;/
ECO1_MUTANTS := lower upper either lower_only upper_only read_stuck early inverted or release

eco1-mutants: $(addprefix eco1-mutant-,$(ECO1_MUTANTS))
	@echo "eco1-mutants: all $(words $(ECO1_MUTANTS)) mutants of the changed logic were caught"

eco1-mutant-%: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1)/mutants/$*
	sed "$(ECO1_MUTANT_$*)" $(ECO1_SRC)/rtl/rls_engine.sv > $(ECO1)/mutants/$*/rls_engine.sv
	@! cmp -s $(ECO1_SRC)/rtl/rls_engine.sv $(ECO1)/mutants/$*/rls_engine.sv || \
	  { echo "FAIL: mutant $* changed nothing"; exit 1; }
	$(call eco1_engine_run,$(ECO1)/mutants/$*/engine,$(ECO1)/mutants/$*/rls_engine.sv)
	$(ECO1_VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ECO1)/mutants/$*/obj $(MODELS) $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) \
	  $(filter-out %/rls_engine.sv,$(ECO1_BENCH_RTL)) $(ECO1)/mutants/$*/rls_engine.sv > $(ECO1)/mutants/$*/build.log 2>&1 \
	  || { tail -20 $(ECO1)/mutants/$*/build.log; exit 1; }
	cd $(ECO1_SRC) && $(CURDIR)/$(ECO1)/mutants/$*/obj/bench +test=rls_corners +vectors=tests/cases/rls_corners \
	  +period_ns=$(PERIOD_NS) > $(CURDIR)/$(ECO1)/mutants/$*/rls_corners.log 2>&1 || true
	@engine=$$(grep -m1 'BENCH FAIL' $(ECO1)/mutants/$*/engine/run.log) || \
	  { echo "FAIL: mutant $* passed the engine bench"; exit 1; }; \
	chip=$$(grep -m1 'BENCH FAIL' $(ECO1)/mutants/$*/rls_corners.log) || \
	  { echo "FAIL: mutant $* passed rls_corners"; exit 1; }; \
	echo "mutant $*: engine: $$engine; rls_corners: $$chip"

# the engine bench must refuse the release's engine and a flag taken one stage early
eco1-engine-bad: $(ECO1_SRC)/applied
	$(call eco1_engine_run,$(ECO1)/engine_bad/release,rtl/rls_engine.sv)
	@mkdir -p $(ECO1)/engine_bad/early
	sed "$(ECO1_MUTANT_early)" $(ECO1_SRC)/rtl/rls_engine.sv > $(ECO1)/engine_bad/early/rls_engine.sv
	$(call eco1_engine_run,$(ECO1)/engine_bad/early,$(ECO1)/engine_bad/early/rls_engine.sv)
	@for case in release early; do \
	  message=$$(grep -m1 'BENCH FAIL' $(ECO1)/engine_bad/$$case/run.log) || \
	    { echo "FAIL: eco1-engine-bad: the $$case engine passed"; exit 1; }; \
	  echo "eco1-engine-bad: $$case engine refused: $$message"; \
	done

# The chip bench on the copy: every run of the top's and the partition's
# benches, which rls_corners, with the limit frames, joins.
ECO1_BENCH := $(ECO1)/bench
ECO1_BENCH_RTL = $(filter-out %/readout_frontend.sv,$(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_RUNS = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(dict.fromkeys(a for f in sys.argv[1:] for a in json.load(open(f))["bench"]["plusargs"])).replace(" ", ","))' design.json designs/tdc_quadrant.json)

$(ECO1_BENCH)/obj/bench: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_BENCH)
	$(ECO1_VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ECO1_BENCH)/obj $(MODELS) $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) \
	  $(ECO1_BENCH_RTL) > $(ECO1_BENCH)/build.log 2>&1 || { tail -20 $(ECO1_BENCH)/build.log; exit 1; }

eco1-bench: $(ECO1_BENCH)/obj/bench
	@failed=0; \
	for arguments in $(ECO1_RUNS); do \
	  name=$$(echo $$arguments | sed 's/^+test=//; s/,.*//'); \
	  (cd $(ECO1_SRC) && $(CURDIR)/$(ECO1_BENCH)/obj/bench $$(echo $$arguments | tr ',' ' ') +period_ns=$(PERIOD_NS)) \
	    > $(ECO1_BENCH)/$$name.log 2>&1; \
	  verdict=$$($(call ECO1_VERDICT,$(ECO1_BENCH)/$$name.log)); \
	  if grep -q 'BENCH FAIL' $(ECO1_BENCH)/$$name.log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=1; echo "FAIL $$name: $$(grep -m1 'BENCH FAIL' $(ECO1_BENCH)/$$name.log || echo "$$verdict")"; \
	  else \
	    echo "pass $$name $$(grep '^FIGURE' $(ECO1_BENCH)/$$name.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$failed

# The patched partition's netlist, by the project's own synthesis, is the
# ECO's equivalence reference.
ECO1_QUADRANT := $(ECO1)/tdc_quadrant

eco1-synth: $(ECO1_QUADRANT)/1_synth.v

$(ECO1_QUADRANT)/1_synth.v: $(ECO1_SRC)/applied flow/synth.tcl flow/common.tcl flow/quadrant.abc
	$(call run,TOP=tdc_quadrant RTL_FILES="$(addprefix $(ECO1_SRC)/,$(QUADRANT_RTL))" $(QUADRANT_SYNTH_SETTINGS) \
	  NETLIST=$@ REPORTS=$(ECO1_QUADRANT)/reports yosys -c flow/synth.tcl,$(ECO1_QUADRANT)/logs/1_synth.log)

# sign-off's design and bench checks of both levels on the copy
eco1-function: $(ECO1_SRC)/applied
	signoff run signoff/eco1/tdc_quadrant.toml --only design,bench --out $(ECO1)/signoff_function/tdc_quadrant
	signoff run signoff/eco1/kaval_tdc.toml --only design,bench --out $(ECO1)/signoff_function/kaval_tdc

# layout of ECO 1
# The routed partition of release 1.3 is the start, where a release build
# leaves it (6_final.odb, .def, .v, the spef and signoff_extract folders and
# the views). eco1-import copies them there from another build folder.
ECO1_START := $(QUADRANT)
ECO1_START_FILES := 6_final.odb 6_final.def 6_final.v 1_synth.v spef signoff_extract views
ECO1_CORNERS := ss_100C_1v60 ff_n40C_1v95
ECO1_LAYOUT := $(ECO1_QUADRANT)/6_final.odb
ECO1_REPORTS := $(ECO1_QUADRANT)/reports

.PHONY: eco1-import eco1-signoff-quadrant eco1-layout eco1-layout-check eco1-layout-check-bad eco1-timing eco1-gds eco1-views

eco1-import:
	@[ -n "$(ECO1_FROM)" ] || { echo "FAIL: eco1-import needs ECO1_FROM, the partition folder of a release build"; exit 1; }
	@mkdir -p $(ECO1_START)
	cp -r $(addprefix $(ECO1_FROM)/,$(ECO1_START_FILES)) $(ECO1_START)/

# The start is not a prerequisite, since make would rebuild it by the flow's
# own rules. Its content counts in the stage's signature instead.
$(ECO1_QUADRANT)/stamps/layout.sig: eco/eco1_layout.py FORCE
	@mkdir -p $(@D)
	@for file in $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.def; do \
	  [ -f $$file ] || { echo "FAIL: no $$file, the release's routed partition (make eco1-import)"; exit 1; }; done
	@sha256sum $(ECO1_START)/6_final.odb eco/eco1_layout.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1-layout: $(ECO1_LAYOUT)

$(ECO1_LAYOUT): $(ECO1_QUADRANT)/stamps/layout.sig
	$(call run,SOURCE=$(ECO1_START)/6_final.odb RESULT=$@ DEF=$(ECO1_QUADRANT)/6_final.def VERILOG=$(ECO1_QUADRANT)/6_final.v \
	  REPORT=$(ECO1_REPORTS)/eco1_layout.txt $(OPENROAD_PYTHON) eco/eco1_layout.py,$(ECO1_QUADRANT)/logs/eco1_layout.log)

# no cell added, removed, moved, resized or turned, li1, mcon and the
# supply wiring as they were, and no more antenna violations than before;
# wire of the touched nets by layer
eco1-layout-check: $(ECO1_LAYOUT)
	$(OPENROAD_PYTHON) eco/eco1_check.py $(ECO1_START)/6_final.odb $< $(ECO1_QUADRANT)/eco1_renames.txt \
	  $(ECO1_QUADRANT)/eco1_touched_nets.txt $(ECO1_REPORTS)/eco1_layout.txt | tee $(ECO1_REPORTS)/eco1_layout_check.txt

# a moved, a resized and an added cell must be refused
eco1-layout-check-bad: $(ECO1_LAYOUT)
	@mkdir -p $(ECO1_QUADRANT)/cases
	$(OPENROAD_PYTHON) eco/eco1_spoil.py $< $(ECO1_QUADRANT)/cases/spoiled.odb
	@if $(OPENROAD_PYTHON) eco/eco1_check.py $(ECO1_START)/6_final.odb $(ECO1_QUADRANT)/cases/spoiled.odb \
	    $(ECO1_QUADRANT)/eco1_renames.txt $(ECO1_QUADRANT)/eco1_touched_nets.txt $(ECO1_REPORTS)/eco1_layout.txt \
	    > $(ECO1_QUADRANT)/cases/spoiled.log 2>&1; then \
	  cat $(ECO1_QUADRANT)/cases/spoiled.log; echo "FAIL: eco1-layout-check-bad: the spoiled layout passed"; exit 1; fi
	@for problem in ": moved from" ": resized from" ": added"; do \
	  grep -q -- "$$problem" $(ECO1_QUADRANT)/cases/spoiled.log || \
	    { cat $(ECO1_QUADRANT)/cases/spoiled.log; echo "FAIL: eco1-layout-check-bad: no '$$problem'"; exit 1; }; done
	@grep "^FAIL" $(ECO1_QUADRANT)/cases/spoiled.log
	@echo "eco1-layout-check-bad: the moved, resized and added cells were refused"

# extraction and the engine's paths before and after
# The release is timed on the extraction that its last ECO round wrote of
# 6_final.odb (spef/eco_6_final_*), by the same method as flow/extract.tcl.
$(ECO1_QUADRANT)/spef/6_final_%.spef: $(ECO1_LAYOUT) flow/extract.tcl flow/common.tcl
	$(call run,SOURCE=$< CORNER=$* SPEF=$@ $(OPENROAD) flow/extract.tcl,$(ECO1_QUADRANT)/logs/eco1_extract_$*.log)

ECO1_TIMING_SDC := constraints/tdc_quadrant.func.sdc constraints/tdc_quadrant.budget.sdc

eco1-timing: $(foreach corner,$(ECO1_CORNERS),$(ECO1_QUADRANT)/spef/6_final_$(corner).spef)
	$(call run,SOURCE=$(ECO1_START)/6_final.odb $(foreach corner,$(ECO1_CORNERS),SPEF_$(corner)=$(ECO1_START)/spef/eco_6_final_$(corner).spef) \
	  SDC="$(ECO1_TIMING_SDC)" REPORT=$(ECO1_REPORTS)/eco1_timing_before.txt $(OPENROAD) eco/eco1_timing.tcl,$(ECO1_QUADRANT)/logs/eco1_timing_before.log)
	$(call run,SOURCE=$(ECO1_LAYOUT) $(foreach corner,$(ECO1_CORNERS),SPEF_$(corner)=$(ECO1_QUADRANT)/spef/6_final_$(corner).spef) \
	  SDC="$(ECO1_TIMING_SDC)" REPORT=$(ECO1_REPORTS)/eco1_timing_after.txt $(OPENROAD) eco/eco1_timing.tcl,$(ECO1_QUADRANT)/logs/eco1_timing_after.log)
	@cat $(ECO1_REPORTS)/eco1_timing_before.txt $(ECO1_REPORTS)/eco1_timing_after.txt

# GDS by the method of flow/gds.mk
eco1-gds: $(ECO1_QUADRANT)/6_final.gds

$(ECO1_QUADRANT)/gds/stream.def: $(ECO1_LAYOUT) flow/gds_def.tcl
	$(call run,SOURCE=$< DEF=$@ $(OPENROAD) flow/gds_def.tcl,$(ECO1_QUADRANT)/logs/eco1_gds_def.log)

$(ECO1_QUADRANT)/gds/klayout.lyt: $(GDS_STOCK_LYT) $(GDS_CELL_LEFS) flow/gds_lyt.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds_lyt.py $< $@ $(GDS_CELL_LEFS)

$(ECO1_QUADRANT)/6_final.gds: $(ECO1_QUADRANT)/gds/stream.def $(ECO1_QUADRANT)/gds/klayout.lyt $(GDS_CELL_GDS) $(GDS_SCRIPTS)
	$(call run,$(PYTHON) flow/stream_gds.py --lyt $(ECO1_QUADRANT)/gds/klayout.lyt --def $< \
	  --gds $(GDS_CELL_GDS) --out $@,$(ECO1_QUADRANT)/logs/eco1_gds.log)
	$(call run,$(PYTHON) flow/check_gds.py --def $< --gds $@ --tech-lef $(GDS_TECH_LEF) \
	  --source $(GDS_CELL_GDS),$(ECO1_QUADRANT)/logs/eco1_gds_check.log)

# views as the release's: abstract, sign-off's extraction, one corner a session
ECO1_SIGNOFF_EXTRACT := $(ECO1_QUADRANT)/signoff_extract
ECO1_VIEWS := $(ECO1_QUADRANT)/views/tdc_quadrant.lef $(foreach corner,$(CORNERS),$(ECO1_QUADRANT)/views/tdc_quadrant_$(corner).lib)

eco1-views: $(ECO1_VIEWS)

$(ECO1_QUADRANT)/views/tdc_quadrant.lef: $(ECO1_LAYOUT) flow/abstract.tcl flow/pin_antenna.py
	$(call abstract_lef,$<,$@,$(ECO1_QUADRANT)/logs/eco1_abstract,$(ECO1_QUADRANT)/reports/pin_antenna.csv)

$(foreach corner,$(CORNERS),$(ECO1_SIGNOFF_EXTRACT)/parasitics/$(corner).spef) &: $(ECO1_LAYOUT) signoff/eco1/tdc_quadrant.toml
	$(call run,rm -rf $(ECO1_SIGNOFF_EXTRACT) && \
	  signoff run signoff/eco1/tdc_quadrant.toml -j 4 --only parasitics --out $(ECO1_SIGNOFF_EXTRACT),$(ECO1_QUADRANT)/logs/eco1_signoff_extract.log)
	@grep -q "^PASS  *parasitics" $(ECO1_QUADRANT)/logs/eco1_signoff_extract.log || \
	  { tail -5 $(ECO1_QUADRANT)/logs/eco1_signoff_extract.log; echo "FAIL: sign-off's parasitics check did not pass"; exit 1; }
	@cmp -s $(ECO1_SIGNOFF_EXTRACT)/layout/final.odb $< || \
	  { echo "FAIL: $(ECO1_SIGNOFF_EXTRACT) was not extracted from $<"; exit 1; }

$(ECO1_QUADRANT)/views/tdc_quadrant_%.lib: $(ECO1_LAYOUT) $(ECO1_SIGNOFF_EXTRACT)/parasitics/%.spef flow/abstract.tcl
	$(call run,TOP=tdc_quadrant CORNER=$* SOURCE=$< SPEF=$(ECO1_SIGNOFF_EXTRACT)/parasitics/$*.spef \
	  SDC=constraints/tdc_quadrant.func.sdc LIBERTY=$@ $(OPENROAD) flow/abstract.tcl,$(ECO1_QUADRANT)/logs/eco1_views_$*.log)

# sign-off of the partition's ECO
ECO1_SIGNOFF := $(ECO1)/signoff

eco1-signoff-quadrant: $(ECO1_LAYOUT) $(ECO1_QUADRANT)/6_final.gds $(ECO1_QUADRANT)/1_synth.v $(ECO1_SRC)/applied
	signoff run signoff/eco1/tdc_quadrant.toml $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF)/tdc_quadrant

# The top keeps its database and netlist, and its GDS is streamed again with
# the ECO's partition. Like the partition's start, the top's database counts
# by content.
ECO1_TOP := $(ECO1)/kaval_tdc
ECO1_TOP_LEFS := $(KIT)/$(GDS_RAM).lef views/readout_frontend.lef $(ECO1_QUADRANT)/views/tdc_quadrant.lef
ECO1_TOP_GDS := $(GDS_CELL_GDS) $(GDS_RAM_GDS) $(ECO1_QUADRANT)/6_final.gds

.PHONY: eco1-top eco1-signoff-top eco1-handoff eco1-checks eco1-signoff

$(ECO1_TOP)/stamps/top.sig: FORCE
	@mkdir -p $(@D)
	@[ -f $(TOP_BUILD)/6_final.odb ] || { echo "FAIL: no $(TOP_BUILD)/6_final.odb, the routed top"; exit 1; }
	@sha256sum $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is the routed top byte for byte, so that its placement and every
# layer stay as they were; sign-off's [frozen] then holds its netlist.
$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/stamps/top.sig
	cp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def $(ECO1_TOP)/
	@for file in 6_final.odb 6_final.v 6_final.def; do \
	  cmp -s $(TOP_BUILD)/$$file $(ECO1_TOP)/$$file || { echo "FAIL: $(ECO1_TOP)/$$file is not the routed top's"; exit 1; }; done

$(ECO1_TOP)/gds/stream.def: $(ECO1_TOP)/6_final.odb flow/gds_def.tcl
	$(call run,SOURCE=$< DEF=$@ $(OPENROAD) flow/gds_def.tcl,$(ECO1_TOP)/logs/eco1_gds_def.log)

$(ECO1_TOP)/gds/klayout.lyt: $(GDS_STOCK_LYT) $(GDS_CELL_LEFS) $(ECO1_TOP_LEFS) flow/gds_lyt.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds_lyt.py $< $@ $(GDS_CELL_LEFS) $(ECO1_TOP_LEFS)

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/gds/stream.def $(ECO1_TOP)/gds/klayout.lyt $(ECO1_TOP_GDS) $(GDS_SCRIPTS)
	$(call run,$(PYTHON) flow/stream_gds.py --lyt $(ECO1_TOP)/gds/klayout.lyt --def $< \
	  $(foreach gds,$(ECO1_TOP_GDS),--gds $(gds)) --black-box readout_frontend --out $@,$(ECO1_TOP)/logs/eco1_gds.log)
	$(call run,$(PYTHON) flow/check_gds.py --def $< --gds $@ --tech-lef $(GDS_TECH_LEF) --black-box readout_frontend \
	  $(foreach gds,$(ECO1_TOP_GDS),--source $(gds)) $(foreach lef,$(ECO1_TOP_LEFS),--macro-lef $(lef)),$(ECO1_TOP)/logs/eco1_gds_check.log)

eco1-top: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.gds

# the top's level check reads the partition's ECO run
eco1-signoff-top: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.gds $(ECO1_VIEWS) $(ECO1_SRC)/applied
	@[ -f $(ECO1_SIGNOFF)/tdc_quadrant/report.json ] || { echo "FAIL: no $(ECO1_SIGNOFF)/tdc_quadrant/report.json"; exit 1; }
	signoff run signoff/eco1/kaval_tdc.toml $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF)/kaval_tdc

# the hand-off of the ECO's design, and the flat checks on it
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_STAGE_FILES = $(ECO1_QUADRANT)/1_synth.v $(ECO1_LAYOUT) $(ECO1_QUADRANT)/6_final.gds $(ECO1_TOP)/6_final.gds
ECO1_HANDOFF_VARS := HANDOFF=$(ECO1_HANDOFF) HANDOFF_RUN=$(ECO1)/handoff_run SIGNOFF_RUNS=$(ECO1_SIGNOFF) \
	HANDOFF_TOP=$(ECO1_TOP) HANDOFF_QUADRANT=$(ECO1_QUADRANT) \
	HANDOFF_TOP_CONFIG=signoff/eco1/kaval_tdc.toml HANDOFF_QUADRANT_CONFIG=signoff/eco1/tdc_quadrant.toml
ECO1_CHECK_VARS := $(ECO1_HANDOFF_VARS) FLAT=$(ECO1)/flat \
	SIGNOFF_TOP=$(ECO1_SIGNOFF)/kaval_tdc SIGNOFF_QUADRANT=$(ECO1_SIGNOFF)/tdc_quadrant \
	AGREEMENT_VIEWS=$(ECO1_QUADRANT)/views AGREEMENT_QUADRANT_NETLIST=$(ECO1_QUADRANT)/6_final.v \
	AGREEMENT_QUADRANT_SPEF=$(ECO1_SIGNOFF_EXTRACT)/parasitics/CORNER.spef

eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARS)

eco1-checks:
	$(MAKE) --no-print-directory -k flat-timing frontend-margin frontend-ir ir-levels views-agreement $(ECO1_CHECK_VARS)

# antennas on the ECO's GDS at both levels, as on the release's
.PHONY: eco1-gds-antenna eco1-gds-antenna-quadrant eco1-gds-antenna-top
eco1-gds-antenna: eco1-gds-antenna-quadrant eco1-gds-antenna-top

eco1-gds-antenna-quadrant: $(ECO1_QUADRANT)/6_final.gds
	$(call run,$(PYTHON) flow/gds_antenna.py --gds $< --top tdc_quadrant --tech-lef $(GDS_TECH_LEF) \
	  --report $(ECO1_QUADRANT)/reports/gds_antenna.rpt,$(ECO1_QUADRANT)/logs/eco1_gds_antenna.log)

eco1-gds-antenna-top: $(ECO1_TOP)/6_final.gds
	$(call run,$(PYTHON) flow/gds_antenna.py --gds $< --top kaval_tdc --tech-lef $(GDS_TECH_LEF) \
	  --report $(ECO1_TOP)/reports/gds_antenna.rpt,$(ECO1_TOP)/logs/eco1_gds_antenna.log)

# every ECO step of make signoff; each runs, and the target fails if any did
ECO1_SIGNOFF_STEPS := eco1 eco1-bad eco1-layout-check eco1-signoff-quadrant eco1-top eco1-signoff-top eco1-handoff eco1-checks \
	eco1-gds-antenna

eco1-signoff:
	@failed=""; \
	for step in $(ECO1_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco1-signoff: every step passed"

# The release's 3% rings beside the patched 1.5% runs, on the patched
# model's vectors. Tracked, a wide run may stop only on the reference
# pixels' tolerance, which is a listed miss (eco/README.md). Untracked, it
# must match the model beat for beat, and gives the pixels' distance.
ECO1_WIDE_RUNS := rls_row0_wide rls_row63_wide

# runs the wide runs on a bench binary: $(1) binary, $(2) log folder
define eco1_wide_run
	@mkdir -p $(2)
	@for run in $(ECO1_WIDE_RUNS); do \
	  (cd $(ECO1_SRC) && $(CURDIR)/$(1) +test=$$run +period_ns=$(PERIOD_NS)) > $(2)/$$run.log 2>&1 || true; \
	  (cd $(ECO1_SRC) && $(CURDIR)/$(1) +test=$$run +untracked +period_ns=$(PERIOD_NS)) > $(2)/$${run}_untracked.log 2>&1 || true; \
	done
endef

.PHONY: eco1-bench-wide eco1-bench-wide-bad
eco1-bench-wide: $(ECO1_BENCH)/obj/bench
	$(call eco1_wide_run,$(ECO1_BENCH)/obj/bench,$(ECO1_BENCH)/wide)
	@for run in $(ECO1_WIDE_RUNS); do \
	  log=$(ECO1_BENCH)/wide/$$run.log; untracked=$(ECO1_BENCH)/wide/$${run}_untracked.log; \
	  if grep -q 'BENCH FAIL' $$untracked || [ "$$($(call ECO1_VERDICT,$$untracked))" != "BENCH PASS" ]; then \
	    echo "FAIL $$run untracked: $$(grep -m1 'BENCH FAIL' $$untracked || tail -1 $$untracked)"; exit 1; fi; \
	  distance=$$(grep '^FIGURE reference_distance' $$untracked | awk '{print $$3}'); \
	  [ -n "$$distance" ] || { echo "FAIL $$run untracked: no reference_distance figure"; exit 1; }; \
	  if [ "$$($(call ECO1_VERDICT,$$log))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$run: every beat as the model, reference pixels within $$distance of the delay"; \
	  elif grep -q 'BENCH FAIL frame [0-9]* reference pixel of column' $$log; then \
	    echo "miss $$run: every beat as the model, reference pixels up to $$distance from the delay; $$(grep -m1 -o 'frame [0-9]* reference pixel.*away from the optical delay [0-9]*' $$log)"; \
	  else \
	    echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; exit 1; \
	  fi; \
	done

# the release's engine must differ from the model on the untracked wide runs
eco1-bench-wide-bad: $(ECO1)/mutants/release/obj/bench
	$(call eco1_wide_run,$(ECO1)/mutants/release/obj/bench,$(ECO1)/mutants/release/wide)
	@for run in $(ECO1_WIDE_RUNS); do \
	  message=$$(grep -m1 'BENCH FAIL' $(ECO1)/mutants/release/wide/$${run}_untracked.log) || \
	    { echo "FAIL: eco1-bench-wide-bad: the release's engine passed $$run untracked"; exit 1; }; \
	  echo "eco1-bench-wide-bad: $$run untracked refused the release's engine: $$message"; \
	done

$(ECO1)/mutants/release/obj/bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory eco1-mutant-release
