# Modules changed by the release 1.1 patch are read from the patched copy of the grade's sources,
# the others from rtl/.
MUTANT_RTL ?= $(GRADE2)/rtl
MUTANT_SOURCE ?= $(GRADE2)/patched
FORMAL ?= build/formal

.PHONY: mutant-proofs prove-sequencer-pairs prove-sequencer-pairs-case prove-background-last \
    prove-background-last-case prove-finalize-credit prove-finalize-credit-case \
    prove-sequencer-step prove-sequencer-step-case

# formal_prove NAME proves $(FORMAL)/NAME/proof.sby and prints its verdict
formal_prove = TMPDIR=/tmp sby -f -d $(FORMAL)/$(1)/run $(FORMAL)/$(1)/proof.sby > $(FORMAL)/$(1)/run.log 2>&1 \
    || { tail -5 $(FORMAL)/$(1)/run.log; exit 1; }; grep "successful proof by k-induction" $(FORMAL)/$(1)/run.log

# formal_refute NAME CHECK LABEL expects $(FORMAL)/NAME/proof.sby to fail from reset on the
# assertion LABEL of CHECK
formal_refute = ! TMPDIR=/tmp sby -f -d $(FORMAL)/$(1)/run $(FORMAL)/$(1)/proof.sby > $(FORMAL)/$(1)/run.log 2>&1; \
    grep -E 'failed assertion $(2)\.(\S*\.)?$(3) at \S+ step [0-9]+$$' $(FORMAL)/$(1)/run.log

# pairs of a histogram reach the filter output contiguous, then leave eight idle cycles and no
# other last pair for 100 cycles
prove-sequencer-pairs: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/sequencer_pairs
	sed 's|@RTL@|$(MUTANT_RTL)|' tests/formal/sequencer_pairs.sby > $(FORMAL)/sequencer_pairs/proof.sby
	@$(call formal_prove,sequencer_pairs)

# a sequencer that sends only the low half of each word leaves holes in a histogram
prove-sequencer-pairs-case: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/sequencer_pairs_case
	sed -f tests/formal/sequencer_pairs.sed $(MUTANT_RTL)/hpu_sequencer.v > $(FORMAL)/sequencer_pairs_case/hpu_sequencer.v
	! cmp -s $(MUTANT_RTL)/hpu_sequencer.v $(FORMAL)/sequencer_pairs_case/hpu_sequencer.v
	sed -e 's|@RTL@/hpu_sequencer.v|$(FORMAL)/sequencer_pairs_case/hpu_sequencer.v|' -e 's|@RTL@|$(MUTANT_RTL)|' \
	    tests/formal/sequencer_pairs.sby > $(FORMAL)/sequencer_pairs_case/proof.sby
	$(call formal_refute,sequencer_pairs_case,sequencer_pairs_check,pair_stream)

# hpu_background with pair_last stuck at 1 gives the same threshold at the same cycle on that pair
# stream
prove-background-last: prove-sequencer-pairs
	@mkdir -p $(FORMAL)/background_last
	sed -f tests/formal/background_last.sed rtl/hpu_background.v > $(FORMAL)/background_last/hpu_background_mutant.v
	! cmp -s rtl/hpu_background.v $(FORMAL)/background_last/hpu_background_mutant.v
	sed 's|@MUTANT@|$(FORMAL)/background_last|' tests/formal/background_last.sby > $(FORMAL)/background_last/proof.sby
	@$(call formal_prove,background_last)

# with seven idle cycles after the last pair the mutant restarts the threshold before it is taken
prove-background-last-case:
	@mkdir -p $(FORMAL)/background_last_case
	sed -f tests/formal/background_last.sed rtl/hpu_background.v > $(FORMAL)/background_last_case/hpu_background_mutant.v
	sed 's/IDLE_CYCLES = 8;/IDLE_CYCLES = 7;/' tests/formal/pair_stream_property.sv \
	    > $(FORMAL)/background_last_case/pair_stream_property.sv
	! cmp -s tests/formal/pair_stream_property.sv $(FORMAL)/background_last_case/pair_stream_property.sv
	sed -e 's|@MUTANT@|$(FORMAL)/background_last_case|' \
	    -e 's|^tests/formal/pair_stream_property.sv|$(FORMAL)/background_last_case/pair_stream_property.sv|' \
	    tests/formal/background_last.sby > $(FORMAL)/background_last_case/proof.sby
	$(call formal_refute,background_last_case,background_last_check,same_threshold)

# the finalizer reaches rank 3 only with three echoes written, so its credit there is always 0
prove-finalize-credit: prove-sequencer-pairs $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/finalize_credit
	sed 's|@RTL@|$(MUTANT_RTL)|' tests/formal/finalize_credit.sby > $(FORMAL)/finalize_credit/proof.sby
	@$(call formal_prove,finalize_credit)

# a finalizer that emits rank 3 whether or not it is kept
# The case is a bounded check in ABC, because the SMT solver takes minutes for each step past
# step 13 and the failure comes at step 25.
prove-finalize-credit-case: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/finalize_credit_case
	sed -f tests/formal/finalize_credit.sed $(MUTANT_RTL)/hpu_finalize.v > $(FORMAL)/finalize_credit_case/hpu_finalize.v
	! cmp -s $(MUTANT_RTL)/hpu_finalize.v $(FORMAL)/finalize_credit_case/hpu_finalize.v
	sed -e 's|@RTL@/hpu_finalize.v|$(FORMAL)/finalize_credit_case/hpu_finalize.v|' -e 's|@RTL@|$(MUTANT_RTL)|' \
	    -e 's/^mode prove/mode bmc/' -e 's/^depth 13/depth 30/' -e 's/^smtbmc yices/abc bmc3/' \
	    -e 's/^opt_clean/opt_clean\ntechmap\nsetundef -anyseq/' \
	    tests/formal/finalize_credit.sby > $(FORMAL)/finalize_credit_case/proof.sby
	$(call formal_refute,finalize_credit_case,finalize_credit_check,fourth_echo)

# the sequencer's step counter with bit 1 inverted while idle changes only the bank read address
# while no bank is read
prove-sequencer-step: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/sequencer_step
	sed -f tests/formal/sequencer_step.sed $(MUTANT_RTL)/hpu_sequencer.v > $(FORMAL)/sequencer_step/hpu_sequencer_mutant.v
	! cmp -s $(MUTANT_RTL)/hpu_sequencer.v $(FORMAL)/sequencer_step/hpu_sequencer_mutant.v
	sed -e 's|@RTL@|$(MUTANT_RTL)|' -e 's|@MUTANT@|$(FORMAL)/sequencer_step|' tests/formal/sequencer_step.sby \
	    > $(FORMAL)/sequencer_step/proof.sby
	@$(call formal_prove,sequencer_step)

# the same bit inverted while the sequencer runs
prove-sequencer-step-case: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/sequencer_step_case
	sed -f tests/formal/sequencer_step.sed -f tests/formal/sequencer_step_case.sed $(MUTANT_RTL)/hpu_sequencer.v \
	    > $(FORMAL)/sequencer_step_case/hpu_sequencer_mutant.v
	sed -e 's|@RTL@|$(MUTANT_RTL)|' -e 's|@MUTANT@|$(FORMAL)/sequencer_step_case|' -e 's|^depth 4|depth 8|' \
	    tests/formal/sequencer_step.sby > $(FORMAL)/sequencer_step_case/proof.sby
	$(call formal_refute,sequencer_step_case,sequencer_step_check,same_sequencer)

mutant-proofs: prove-sequencer-pairs prove-sequencer-pairs-case prove-background-last prove-background-last-case \
    prove-finalize-credit prove-finalize-credit-case prove-sequencer-step prove-sequencer-step-case
