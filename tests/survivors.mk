# survivors of the top's mutant draw that no port shows, from the repository root

.PHONY: survivor-capture-reset survivor-capture-reset-bad

# Survivor 13 inverts the reset term of the capture gate's enable, so the gate
# opens at every edge outside reset and only with a code strobe in reset. The
# workload must pass at the ports and fail the gate check.
SURVIVOR_DIR := $(GATE_DIR)/capture_reset
SURVIVOR_ENABLE := frontend_code_valid | code_valid | ~reset

survivor-capture-reset: $(RTL) $(GATE_FILES)
	mkdir -p $(SURVIVOR_DIR)
	sed 's/assign capture_enable = frontend_code_valid | code_valid | reset;/assign capture_enable = $(SURVIVOR_ENABLE);/' \
		rtl/kaval_tdc.sv > $(SURVIVOR_DIR)/kaval_tdc.sv
	! cmp -s rtl/kaval_tdc.sv $(SURVIVOR_DIR)/kaval_tdc.sv || { echo "FAIL: the capture enable was not changed"; exit 1; }
	$(VERILATOR) $(GATE_FLAGS) --Mdir $(SURVIVOR_DIR)/obj $(MODELS) $(GATE_FILES) \
		$(filter-out rtl/kaval_tdc.sv,$(RTL)) $(SURVIVOR_DIR)/kaval_tdc.sv > $(SURVIVOR_DIR)/build.log 2>&1 \
		|| { tail -20 $(SURVIVOR_DIR)/build.log; exit 1; }
	$(SURVIVOR_DIR)/obj/bench +test=workload +period_ns=$(PERIOD_NS) +gate_checks=0 > $(SURVIVOR_DIR)/ports.log 2>&1 || true
	$(SURVIVOR_DIR)/obj/bench +test=workload +period_ns=$(PERIOD_NS) > $(SURVIVOR_DIR)/workload.log 2>&1 || true
	@if grep -q 'BENCH FAIL' $(SURVIVOR_DIR)/ports.log || [ "$$(grep -v '^- \|^FIGURE \|^ *$$' $(SURVIVOR_DIR)/ports.log | tail -1)" != "BENCH PASS" ]; then \
		echo "FAIL: survivor 13 fails at the ports, so the draw should have caught it"; exit 1; fi
	@message=$$(grep -m1 'BENCH FAIL capture gate' $(SURVIVOR_DIR)/workload.log) || \
		{ tail -5 $(SURVIVOR_DIR)/workload.log; echo "FAIL: the gate check did not reject survivor 13"; exit 1; }; \
	echo "survivor 13: passes at the ports; gate check: $$message"

# the design's own enable with its terms reordered must not pass as survivor 13
survivor-capture-reset-bad:
	@if $(MAKE) --no-print-directory survivor-capture-reset SURVIVOR_DIR=$(GATE_DIR)/capture_reordered \
	    SURVIVOR_ENABLE='reset | code_valid | frontend_code_valid' > $(GATE_DIR)/capture_reordered.log 2>&1; then \
	  echo "FAIL: survivor-capture-reset-bad: the design's own enable was taken for survivor 13"; exit 1; fi
	@grep -q "^FAIL: the gate check did not reject survivor 13" $(GATE_DIR)/capture_reordered.log || \
	  { tail -5 $(GATE_DIR)/capture_reordered.log; echo "FAIL: survivor-capture-reset-bad: refused for another reason"; exit 1; }
	@echo "survivor-capture-reset-bad: the design's own enable passed the gate check and was refused"
