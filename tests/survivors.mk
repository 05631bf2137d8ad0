# survivors of the top's mutant draw that no port shows, from the repository root

.PHONY: survivor-capture-reset

# Survivor 13 inverts the reset term of the capture gate's enable, so the gate
# opens at every edge outside reset and only with a code strobe in reset. The
# workload must pass at the ports and fail the gate check.
SURVIVOR_DIR := $(GATE_DIR)/capture_reset

survivor-capture-reset: $(RTL) $(GATE_FILES)
	mkdir -p $(SURVIVOR_DIR)
	sed 's/assign capture_enable = frontend_code_valid | code_valid | reset;/assign capture_enable = frontend_code_valid | code_valid | ~reset;/' \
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
