# formal proofs of the stamp merger, from the repository root

PROOFS := build/proofs
PROOF_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PROOF_TIMEOUT ?= 300

.PHONY: ci-proofs proof-entry-enable proof-entry-enable-bad

ci-proofs: proof-entry-enable proof-entry-enable-bad

# entry enables
# The gold merger is the last one with fifo_write as every entry's enable,
# taken from the history at run time. A shallow clone lacks it and fails.
ENABLE_GOLD_COMMIT := 433aee651a0fc53681fdf8fb416974ef7ef7f7f8
ENABLE_PROOF := $(PROOFS)/entry_enable
entry_enable_proof = GOLD_RTL=$(ENABLE_PROOF)/gold/stamp_merger.sv GATE_RTL=$(1) KIT_LIB=$(PROOF_KIT_LIB) \
	timeout $(PROOF_TIMEOUT) yosys -c formal/entry_enable.tcl

$(ENABLE_PROOF)/gold/stamp_merger.sv: FORCE
	@mkdir -p $(@D)
	git show $(ENABLE_GOLD_COMMIT):rtl/stamp_merger.sv > $@.new
	@grep -q "fifo_write & (write_pointer == 4'(entry))" $@.new || { echo "FAIL: $@: no fifo_write enable at $(ENABLE_GOLD_COMMIT)"; exit 1; }
	@mv $@.new $@

proof-entry-enable: $(ENABLE_PROOF)/gold/stamp_merger.sv
	$(call run,$(call entry_enable_proof,rtl/stamp_merger.sv),$(ENABLE_PROOF)/good.log)
	@grep -q "SAT proof finished - no model found: SUCCESS" $(ENABLE_PROOF)/good.log || { echo "FAIL: no proof in $(ENABLE_PROOF)/good.log"; exit 1; }
	@echo "proof-entry-enable: every entry's enable, next state and output equal the gold merger's"

# without ~ts_ready an entry is written while the output register takes the beat
proof-entry-enable-bad: $(ENABLE_PROOF)/gold/stamp_merger.sv
	@mkdir -p $(ENABLE_PROOF)/bad
	sed 's/ & ~ts_ready)/)/' rtl/stamp_merger.sv > $(ENABLE_PROOF)/bad/stamp_merger.sv
	@! cmp -s rtl/stamp_merger.sv $(ENABLE_PROOF)/bad/stamp_merger.sv || { echo "FAIL: the enable was not changed"; exit 1; }
	@if $(call entry_enable_proof,$(ENABLE_PROOF)/bad/stamp_merger.sv) > $(ENABLE_PROOF)/bad.log 2>&1; then \
	  echo "FAIL: proof-entry-enable-bad: the changed enable was proved"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" $(ENABLE_PROOF)/bad.log || \
	  { tail -20 $(ENABLE_PROOF)/bad.log; echo "FAIL: proof-entry-enable-bad: refused for another reason"; exit 1; }
	@awk '$$1 ~ /_gen_entry\[[0-9]+\]\.entry_enable$$/ { name = $$1; sub(/^\\(gold|gate)_/, "", name); \
	    if (name in seen && seen[name] != $$2) { print "differs at " name; found = 1 } seen[name] = $$2 } \
	    END { exit !found }' $(ENABLE_PROOF)/bad.log || \
	  { echo "FAIL: proof-entry-enable-bad: the counterexample shows no entry enable apart"; exit 1; }
	@echo "proof-entry-enable-bad: the enable without ~ts_ready was refused"
