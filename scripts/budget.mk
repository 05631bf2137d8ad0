BUDGET := build/budgets
BUDGET_SESSIONS := func-ss_100C_1v60 func-ff_n40C_1v95 shift-ss_100C_1v60 shift-ff_n40C_1v95
BUDGET_SDC := constraints/tdc_quadrant.budget.sdc

# the signed-off top with its sign-off parasitics, and the partition's views
# and clock reports that it was timed with; CORNER is replaced
BUDGET_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
BUDGET_TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
BUDGET_QUADRANT ?= $(QUADRANT)
BUDGET_RAM_LIB ?= $(RAM_LIB)

budget_mode = $(firstword $(subst -, ,$(1)))
budget_corner = $(lastword $(subst -, ,$(1)))
budget_env = MODE=$(call budget_mode,$(1)) CORNER=$(call budget_corner,$(1)) SOURCE=$(BUDGET_TOP_ODB) \
  SPEF=$(subst CORNER,$(call budget_corner,$(1)),$(BUDGET_TOP_SPEF)) SDC=constraints/kaval_tdc.$(call budget_mode,$(1)).sdc \
  QUADRANT_CLOCK=$(BUDGET_QUADRANT)/reports/clock_$(call budget_corner,$(1)).txt REPORT=$(BUDGET)/$(1).txt \
  MACRO_LIBS_$(call budget_corner,$(1))="$(BUDGET_RAM_LIB) views/readout_frontend_$(call budget_corner,$(1)).lib \
  $(BUDGET_QUADRANT)/views/tdc_quadrant_$(call budget_corner,$(1)).lib"
budget_tables = $(foreach session,$(BUDGET_SESSIONS),$(BUDGET)/$(session).txt)

.PHONY: port-budgets check-budgets check-budgets-bad

# One session at a time, at four threads each. A session that stops leaves
# no table, which the check counts as a failure. The inputs are not
# prerequisites, so that these targets never start the flow.
port-budgets:
	@mkdir -p $(BUDGET)
	@rm -f $(budget_tables)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 1 $(addprefix $(BUDGET)/session-,$(BUDGET_SESSIONS))

$(BUDGET)/session-%: FORCE
	$(call run,$(call budget_env,$*) $(OPENROAD) scripts/port_budgets.tcl,$(BUDGET)/$*.log)

check-budgets: port-budgets
	$(PYTHON) scripts/check_budgets.py $(BUDGET_SDC) $(budget_tables) | tee $(BUDGET)/check.txt

# The check must refuse a code budget below the measured code delay, and a
# table cut short, on the tables of the last check-budgets.
check-budgets-bad:
	@mkdir -p $(BUDGET)/bad
	@for table in $(budget_tables); do test -s $$table || { echo "FAIL: no table $$table, run make check-budgets"; exit 1; }; done
	@sed -E 's/-max [0-9.]+ (\[get_ports \{code_\*\}\])/-max 0.0 \1/' $(BUDGET_SDC) > $(BUDGET)/bad/tight.sdc
	@! cmp -s $(BUDGET_SDC) $(BUDGET)/bad/tight.sdc || { echo "FAIL: no code budget to tighten in $(BUDGET_SDC)"; exit 1; }
	@if $(PYTHON) scripts/check_budgets.py $(BUDGET)/bad/tight.sdc $(budget_tables) > $(BUDGET)/bad/tight.txt; then \
	  cat $(BUDGET)/bad/tight.txt; echo "FAIL: the check passed a code budget of 0.0 ns"; exit 1; fi
	@grep -q "^FAIL func max: code_ input measured .* beyond its budget of 0.000 ns" $(BUDGET)/bad/tight.txt || \
	  { cat $(BUDGET)/bad/tight.txt; exit 1; }
	@grep "^FAIL" $(BUDGET)/bad/tight.txt
	@head -n $$(( $$(wc -l < $(firstword $(budget_tables))) / 2 )) $(firstword $(budget_tables)) > $(BUDGET)/bad/cut.txt
	@if $(PYTHON) scripts/check_budgets.py $(BUDGET_SDC) $(BUDGET)/bad/cut.txt $(wordlist 2,4,$(budget_tables)) \
	  > $(BUDGET)/bad/cut.log; then cat $(BUDGET)/bad/cut.log; echo "FAIL: the check passed a table cut in half"; exit 1; fi
	@grep -q "^FAIL .*cut.txt is cut short" $(BUDGET)/bad/cut.log || { cat $(BUDGET)/bad/cut.log; exit 1; }
	@grep "^FAIL" $(BUDGET)/bad/cut.log
	@echo "check-budgets-bad: the tight code budget and the cut table were refused"

# Proof of the func-mode multicycle from scan_in in the budget SDC: every
# scan_in port of the partition's final netlist reaches only flip-flop data
# pins whose next state, with scan_en held at 0 as the func SDC holds it,
# does not depend on them (scripts/check_scan_inputs.py). The netlist is not
# a prerequisite, so that the target never starts the flow.
SCAN_INPUTS_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_INPUTS_CASES := tests/cases/scan_inputs
# the check on a netlist: $(call scan_inputs_check,NETLIST)
scan_inputs_check = $(PYTHON) scripts/check_scan_inputs.py $(1) $(SCAN_INPUTS_LIB) constraints/tdc_quadrant.func.sdc
.PHONY: check-scan-inputs check-scan-inputs-bad

check-scan-inputs:
	@mkdir -p $(BUDGET)
	@test -s $(QUADRANT)/6_final.v || { echo "FAIL: no netlist $(QUADRANT)/6_final.v"; exit 1; }
	$(call scan_inputs_check,$(QUADRANT)/6_final.v) | tee $(BUDGET)/scan_inputs.txt; test $${PIPESTATUS[0]} -eq 0

# the hand-written cases: one accepted, and a scan_in that reaches a D pin
# and a flip-flop whose SCE is not scan_en, both refused
check-scan-inputs-bad:
	@mkdir -p $(BUDGET)/bad
	$(call scan_inputs_check,$(SCAN_INPUTS_CASES)/good.v)
	@for case in bad_d_pin bad_enable; do \
	  if $(call scan_inputs_check,$(SCAN_INPUTS_CASES)/$$case.v) > $(BUDGET)/bad/scan_inputs_$$case.txt; then cat $(BUDGET)/bad/scan_inputs_$$case.txt; echo "FAIL: $$case passed"; exit 1; fi; \
	  grep "^FAIL" $(BUDGET)/bad/scan_inputs_$$case.txt; done
	@grep -q "^FAIL scan_in\[0\] reaches r2/D " $(BUDGET)/bad/scan_inputs_bad_d_pin.txt || { echo "FAIL: bad_d_pin refused for another reason"; exit 1; }
	@grep -q "^FAIL scan_in\[0\] reaches r1/SCD .*nothing held" $(BUDGET)/bad/scan_inputs_bad_enable.txt || { echo "FAIL: bad_enable refused for another reason"; exit 1; }
	@echo "check-scan-inputs-bad: the D-pin load and the free enable were refused"

# The budget table is the one source of the partition's port budgets: the
# budget SDC's budget lines, sign-off's port limits and the specification's
# table are written from it.
BUDGET_TABLE := constraints/tdc_quadrant.budgets.csv
BUDGET_LIMITS := signoff/tdc_quadrant.budgets.toml
.PHONY: budget-files check-budget-files check-budget-files-bad port-limits-bad

budget-files:
	$(PYTHON) scripts/budget_files.py write

check-budget-files:
	$(PYTHON) scripts/budget_files.py check

# a hand-edited copy of each written file and a budget off the rule, each refused
check-budget-files-bad:
	@mkdir -p $(BUDGET)/bad
	@sed '/^modes = \["shift"\]$$/{n;s/^input_ns = .*/input_ns = [-0.10, 17.05]/}' $(BUDGET_LIMITS) > $(BUDGET)/bad/limits.toml
	@sed -E 's/-max [0-9.]+ (\[get_ports \{code_\*\}\])/-max 4.90 \1/' $(BUDGET_SDC) > $(BUDGET)/bad/budget.sdc
	@sed -E 's/^(cfg_\*,input,both,)5\.20,/\15.25,/' $(BUDGET_TABLE) > $(BUDGET)/bad/budgets.csv
	@! cmp -s $(BUDGET)/bad/limits.toml $(BUDGET_LIMITS) && ! cmp -s $(BUDGET)/bad/budget.sdc $(BUDGET_SDC) && \
	  ! cmp -s $(BUDGET)/bad/budgets.csv $(BUDGET_TABLE) || { echo "FAIL: a bad case equals its committed file"; exit 1; }
	@if $(PYTHON) scripts/budget_files.py check --limits $(BUDGET)/bad/limits.toml > $(BUDGET)/bad/limits.txt; then \
	  cat $(BUDGET)/bad/limits.txt; echo "FAIL: the check passed a shift scan_in limit of 17.05 ns"; exit 1; fi
	@grep -q "^FAIL $(BUDGET)/bad/limits.toml differs" $(BUDGET)/bad/limits.txt || { cat $(BUDGET)/bad/limits.txt; exit 1; }
	@if $(PYTHON) scripts/budget_files.py check --sdc $(BUDGET)/bad/budget.sdc > $(BUDGET)/bad/sdc.txt; then \
	  cat $(BUDGET)/bad/sdc.txt; echo "FAIL: the check passed a code budget of 4.90 ns"; exit 1; fi
	@grep -q "^FAIL $(BUDGET)/bad/budget.sdc differs" $(BUDGET)/bad/sdc.txt || { cat $(BUDGET)/bad/sdc.txt; exit 1; }
	@if $(PYTHON) scripts/budget_files.py check --table $(BUDGET)/bad/budgets.csv > $(BUDGET)/bad/table.txt; then \
	  cat $(BUDGET)/bad/table.txt; echo "FAIL: the check passed a cfg budget off the rule"; exit 1; fi
	@grep -q "^FAIL .*(cfg_\*): budget 5.25 / 0.20 ns is not the rule's 5.20 / 0.20 ns" $(BUDGET)/bad/table.txt || \
	  { cat $(BUDGET)/bad/table.txt; exit 1; }
	@grep -h "^FAIL\|^  " $(BUDGET)/bad/limits.txt $(BUDGET)/bad/sdc.txt $(BUDGET)/bad/table.txt
	@echo "check-budget-files-bad: the hand-edited limit and budget line and the budget off the rule were refused"

# Sign-off must refuse a group whose SDC is kinder than its port limit: a
# copy of the configuration with the cfg_* maximum at 5.30 ns, above the
# budget SDC's 5.20. It runs early on the synthesized netlist, which needs no
# layout. The scan inputs drive nothing there yet and are not judged, so the
# case is on cfg_*.
PORT_LIMITS_CASE := $(BUDGET)/port_limits

port-limits-bad: $(QUADRANT)/1_synth.v
	@rm -rf $(PORT_LIMITS_CASE) && mkdir -p $(PORT_LIMITS_CASE)
	@sed 's|"$(BUDGET_LIMITS)"|"$(PORT_LIMITS_CASE)/budgets.toml"|' signoff/tdc_quadrant.toml > $(PORT_LIMITS_CASE)/tdc_quadrant.toml
	@sed 's/^input_ns = \[0\.20, 5\.20\]$$/input_ns = [0.20, 5.30]/' $(BUDGET_LIMITS) > $(PORT_LIMITS_CASE)/budgets.toml
	@! cmp -s $(PORT_LIMITS_CASE)/tdc_quadrant.toml signoff/tdc_quadrant.toml && ! cmp -s $(PORT_LIMITS_CASE)/budgets.toml $(BUDGET_LIMITS) || \
	  { echo "FAIL: no cfg_* limit of 5.20 ns in $(BUDGET_LIMITS), or no include of it, to replace"; exit 1; }
	@if signoff run $(PORT_LIMITS_CASE)/tdc_quadrant.toml -j 4 --early $< --out $(PORT_LIMITS_CASE)/run \
	    > $(PORT_LIMITS_CASE)/run.log 2>&1; then \
	  cat $(PORT_LIMITS_CASE)/run.log; echo "FAIL: sign-off passed a cfg_* limit of 5.30 ns over an SDC budget of 5.20 ns"; exit 1; fi
	@for mode in func shift; do grep -q "^ *fail input_delay/$$mode: cfg_.*(min at most 0.2, max at least 5.3)$$" $(PORT_LIMITS_CASE)/run.log || \
	  { cat $(PORT_LIMITS_CASE)/run.log; echo "FAIL: sign-off did not refuse the cfg_* limit in $$mode mode"; exit 1; }; done
	@grep "^FAIL  sdc\|^ *fail input_delay" $(PORT_LIMITS_CASE)/run.log
	@echo "port-limits-bad: the cfg_* limit tighter than its SDC was refused"
