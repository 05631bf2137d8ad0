# formal proofs of the stamp merger, from the repository root

PROOFS := build/proofs
PROOF_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PROOF_RAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PROOF_TIMEOUT ?= 300

.PHONY: ci-proofs proof-entry-enable proof-entry-enable-bad proof-credit-bound proof-credit-bound-bad

ci-proofs: proof-entry-enable proof-entry-enable-bad proof-credit-bound proof-credit-bound-bad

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

# credit bound
# Each case runs in a folder of its own with the RTL, the harness and the
# kit's Liberty linked in, since sby copies its files from beside the script.
CREDIT_PROOF := $(PROOFS)/credit_bound
define credit_bound_case
	@rm -rf $(1) && mkdir -p $(1)
	@cp formal/credit_bound.sby $(1)/
	@ln -s $(CURDIR)/formal $(1)/formal
	@ln -s $(PROOF_KIT_LIB) $(1)/kit.lib
	@ln -s $(PROOF_RAM_LIB) $(1)/ram.lib
endef

proof-credit-bound:
	$(call credit_bound_case,$(CREDIT_PROOF)/good)
	@ln -s $(CURDIR)/rtl $(CREDIT_PROOF)/good/rtl
	$(call run,(cd $(CREDIT_PROOF)/good && timeout $(PROOF_TIMEOUT) sby -f credit_bound.sby),$(CREDIT_PROOF)/good.log)
	@grep -q "\[credit_bound_prove\] summary: successful proof by k-induction" $(CREDIT_PROOF)/good.log || { echo "FAIL: no proof in $(CREDIT_PROOF)/good.log"; exit 1; }
	@grep -q "\[credit_bound_cover\] DONE (PASS" $(CREDIT_PROOF)/good.log || { echo "FAIL: a full FIFO was not reached, $(CREDIT_PROOF)/good.log"; exit 1; }
	@echo "proof-credit-bound: no write to a full FIFO and at most 16 entries, unbounded, with the FIFO full and a late credit reached"

# one credit more than the FIFO and the output register hold
proof-credit-bound-bad:
	$(call credit_bound_case,$(CREDIT_PROOF)/bad)
	@mkdir -p $(CREDIT_PROOF)/bad/rtl && cp rtl/*.sv $(CREDIT_PROOF)/bad/rtl/
	sed -i "s/CREDITS = 5'd17;/CREDITS = 5'd18;/" $(CREDIT_PROOF)/bad/rtl/readout_sequencer.sv
	@grep -q "CREDITS = 5'd18;" $(CREDIT_PROOF)/bad/rtl/readout_sequencer.sv || { echo "FAIL: CREDITS was not changed"; exit 1; }
	@if (cd $(CREDIT_PROOF)/bad && timeout $(PROOF_TIMEOUT) sby -f credit_bound.sby prove) > $(CREDIT_PROOF)/bad.log 2>&1; then \
	  echo "FAIL: proof-credit-bound-bad: 18 credits were proved"; exit 1; fi
	@line=$$(grep -n "assert (!(fifo_write && fifo_count" rtl/stamp_merger.sv | cut -d: -f1); \
	  grep "summary:   failed assertion" $(CREDIT_PROOF)/bad.log | grep -q "at rtl/stamp_merger.sv:$$line\." && \
	  grep -q "returned FAIL for basecase" $(CREDIT_PROOF)/bad.log || \
	  { tail -20 $(CREDIT_PROOF)/bad.log; echo "FAIL: proof-credit-bound-bad: refused for another reason"; exit 1; }
	@grep "summary:   failed assertion .* step" $(CREDIT_PROOF)/bad.log
	@echo "proof-credit-bound-bad: with 18 credits the merger writes a full FIFO"
