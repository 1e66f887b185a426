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

# formal_refute NAME CHECK expects $(FORMAL)/NAME/proof.sby to fail on an assertion of CHECK
formal_refute = ! TMPDIR=/tmp sby -f -d $(FORMAL)/$(1)/run $(FORMAL)/$(1)/proof.sby > $(FORMAL)/$(1)/run.log 2>&1; \
    grep "failed assertion $(2)" $(FORMAL)/$(1)/run.log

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
	$(call formal_refute,sequencer_pairs_case,sequencer_pairs_check)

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
	sed "s/since_last < 4'd8/since_last < 4'd7/" tests/formal/background_last_check.sv \
	    > $(FORMAL)/background_last_case/background_last_check.sv
	! cmp -s tests/formal/background_last_check.sv $(FORMAL)/background_last_case/background_last_check.sv
	sed -e 's|@MUTANT@|$(FORMAL)/background_last_case|' \
	    -e 's|^tests/formal/background_last_check.sv|$(FORMAL)/background_last_case/background_last_check.sv|' \
	    tests/formal/background_last.sby > $(FORMAL)/background_last_case/proof.sby
	$(call formal_refute,background_last_case,background_last_check)

# the finalizer reaches rank 3 only with three echoes written, so its credit there is always 0
prove-finalize-credit: prove-sequencer-pairs $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/finalize_credit
	sed 's|@RTL@|$(MUTANT_RTL)|' tests/formal/finalize_credit.sby > $(FORMAL)/finalize_credit/proof.sby
	@$(call formal_prove,finalize_credit)

# a peak search that ranks the weaker candidate first
prove-finalize-credit-case: $(MUTANT_SOURCE)
	@mkdir -p $(FORMAL)/finalize_credit_case
	sed -f tests/formal/finalize_credit.sed $(MUTANT_RTL)/hpu_peak.v > $(FORMAL)/finalize_credit_case/hpu_peak.v
	! cmp -s $(MUTANT_RTL)/hpu_peak.v $(FORMAL)/finalize_credit_case/hpu_peak.v
	sed -e 's|@RTL@/hpu_peak.v|$(FORMAL)/finalize_credit_case/hpu_peak.v|' -e 's|@RTL@|$(MUTANT_RTL)|' \
	    tests/formal/finalize_credit.sby > $(FORMAL)/finalize_credit_case/proof.sby
	$(call formal_refute,finalize_credit_case,finalize_credit_check)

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
	$(call formal_refute,sequencer_step_case,sequencer_step_check)

mutant-proofs: prove-sequencer-pairs prove-sequencer-pairs-case prove-background-last prove-background-last-case \
    prove-finalize-credit prove-finalize-credit-case prove-sequencer-step prove-sequencer-step-case
