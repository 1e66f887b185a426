# release 1.4: the zone range check, as a metal-only ECO on the final layout of the compact
# derivative, with its spare cells
ECO2 = build/eco2
ECO2_STAMPS = $(ECO2)/stamps
ECO2_SYNTH = $(ECO2)/synth
ECO2_FLOW = $(ECO2)/flow
ECO2_PATCHES = eco/rtl.patch eco/bench.patch $(wildcard eco2/rtl.patch eco2/bench.patch)
ECO2_START = $(COMPACT_FLOW)/6_final

.PHONY: eco2-source eco2-synth eco2-bench

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/eco2 and take the
# patches of release 1.1, then those of release 1.4; the vectors are generated again from the
# patched model.
ECO2_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO2_PATCHES)

$(ECO2_STAMPS)/source: FORCE
	$(call stamp,$(ECO2_INPUTS),$(ECO2_PATCHES))

$(ECO2)/patched: $(ECO2_STAMPS)/source
	rm -rf $(ECO2)/rtl $(ECO2)/tb $(ECO2)/model $(ECO2)/tests $@
	cp -r rtl tb model tests $(ECO2)/
	@for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2) < $$patch || exit 1; done
	cd $(ECO2) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

eco2-source: $(ECO2)/patched

# synthesis of the patched RTL with the settings of release 1.1
ECO2_RTL = $$(ls $(ECO2)/rtl/*.v | sort)

$(ECO2_STAMPS)/synth: $(ECO2)/patched FORCE
	$(call stamp,$(ECO2_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(ECO2_SYNTH)/$(DESIGN).v: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	$(SYNTHESIS) $(ECO2_SYNTH) $(ECO2_RTL) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO2_SYNTH)/synth.log)

eco2-synth: $(ECO2_SYNTH)/$(DESIGN).v

# testbench of the patched RTL, with coverage and mutants
SIGNOFF_ECO2 = signoff run signoff/$(DESIGN)_eco2.toml

eco2-bench: $(ECO2)/patched
	$(SIGNOFF_ECO2) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_bench
