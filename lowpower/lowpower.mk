# release 1.6: the 12-tap derivative with its SRAMs' clocks gated, a new implementation in the slot
# of release 1.5, from its own synthesis
LOWPOWER = build/lowpower
LOWPOWER_STAMPS = $(LOWPOWER)/stamps
LOWPOWER_SYNTH = $(LOWPOWER)/synth
LOWPOWER_FLOW = $(LOWPOWER)/flow
LOWPOWER_PATCHES = eco/rtl.patch eco/bench.patch eco2/rtl.patch eco2/bench.patch taps12/rtl.patch taps12/bench.patch \
    $(wildcard lowpower/rtl.patch)

.PHONY: lowpower-source lowpower-synth lowpower-bench lowpower-equivalence lowpower-equivalence-case lowpower-ci

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/lowpower and take the
# patches of releases 1.1, 1.4 and 1.5, then the release's own; the vectors are generated again
# from the patched model.
LOWPOWER_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(LOWPOWER_PATCHES)

$(LOWPOWER_STAMPS)/source: FORCE
	$(call stamp,$(LOWPOWER_INPUTS),$(LOWPOWER_PATCHES))

# Release 1.5's bench reads its vectors from the 12-tap build, so that build's sources come first.
$(LOWPOWER)/patched: $(LOWPOWER_STAMPS)/source $(TAPS12)/patched
	rm -rf $(LOWPOWER)/rtl $(LOWPOWER)/tb $(LOWPOWER)/model $(LOWPOWER)/tests $@
	cp -r rtl tb model tests $(LOWPOWER)/
	@for patch in $(LOWPOWER_PATCHES); do patch -p1 -s -d $(LOWPOWER) < $$patch || exit 1; done
	cd $(LOWPOWER) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

lowpower-source: $(LOWPOWER)/patched

# synthesis of the release's RTL
LOWPOWER_RTL = $$(ls $(LOWPOWER)/rtl/*.v | sort)

$(LOWPOWER_STAMPS)/synth: $(LOWPOWER)/patched FORCE
	$(call stamp,$(LOWPOWER_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(LOWPOWER_SYNTH)/$(DESIGN).v: $(LOWPOWER_STAMPS)/synth
	@mkdir -p $(LOWPOWER_SYNTH)
	$(SYNTHESIS) $(LOWPOWER_SYNTH) $(LOWPOWER_RTL) > $(LOWPOWER_SYNTH)/synth.log 2>&1 || { tail -20 $(LOWPOWER_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(LOWPOWER_SYNTH)/synth.log)

lowpower-synth: $(LOWPOWER_SYNTH)/$(DESIGN).v

# testbench of release 1.5 on the release's RTL, with coverage and mutants
SIGNOFF_LOWPOWER = signoff run signoff/$(DESIGN)_lowpower.toml

lowpower-bench: $(LOWPOWER)/patched
	$(SIGNOFF_LOWPOWER) --only lock,design,bench,coverage,mutants --out build/signoff/lowpower_bench

# equivalence of the placed netlist with the release's RTL, as for the 12-tap derivative: the RTL
# against the synthesized netlist with the hints of synthesis, then against the placed netlist
# with the registers free, since the placed netlist holds spare flops
LOWPOWER_EQUIVALENCE = $(LOWPOWER)/equivalence
lowpower_prove = cd $$(realpath $(LOWPOWER_EQUIVALENCE)/$(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
    || { tail -3 run.log; exit 1; }; tail -1 run.log | cut -c1-160

$(LOWPOWER_STAMPS)/equivalence: $(LOWPOWER_FLOW)/2_place.odb FORCE
	$(call stamp,$(LOWPOWER_RTL) $(LOWPOWER_SYNTH)/$(DESIGN).v $(LOWPOWER_FLOW)/2_place.odb flow/functional_netlist.tcl \
	    $(EQUIVALENCE_PLACED_JOBS),$(REFERENCE) $(EQUIVALENCE))
$(LOWPOWER_EQUIVALENCE)/pass: $(LOWPOWER_STAMPS)/equivalence
	rm -rf $(LOWPOWER_EQUIVALENCE)
	mkdir -p $(LOWPOWER_EQUIVALENCE)/synthesis/inputs $(LOWPOWER_EQUIVALENCE)/placed/inputs
	$(REFERENCE) -o $(LOWPOWER_EQUIVALENCE)/synthesis/inputs/reference.v $(LOWPOWER_RTL) > $(LOWPOWER_EQUIVALENCE)/reference.log 2>&1
	cp -r $(LOWPOWER_SYNTH)/hints $(LOWPOWER_EQUIVALENCE)/synthesis/inputs/hints
	$(call variant_stage,LOWPOWER,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(LOWPOWER_SYNTH)/$(DESIGN).v FUNCTIONAL=$(LOWPOWER_EQUIVALENCE)/synthesis/inputs/synthesized.v)
	$(call variant_stage,LOWPOWER,functional_place,flow/functional_netlist.tcl,\
	    NETLIST=$(LOWPOWER_FLOW)/2_place.odb FUNCTIONAL=$(LOWPOWER_EQUIVALENCE)/placed/inputs/placed.v)
	cp -r $(LOWPOWER_EQUIVALENCE)/synthesis/inputs/reference.v $(LOWPOWER_EQUIVALENCE)/synthesis/inputs/reference.v.boxes \
	    $(LOWPOWER_EQUIVALENCE)/synthesis/inputs/hints $(LOWPOWER_EQUIVALENCE)/placed/inputs/
	@for job in $(EQUIVALENCE_PLACED_JOBS); do \
	    step=$$(basename $$job .yaml | sed 's/.*_//'); \
	    $(call job_file,$$job,$(LOWPOWER_EQUIVALENCE)/$$step/job.yaml); \
	done
	$(call lowpower_prove,synthesis)
	$(call lowpower_prove,placed)
	@touch $@

lowpower-equivalence: $(LOWPOWER_EQUIVALENCE)/pass

# the same proof with the clock gate of bank 0 enabled always in the placed netlist, as the SRAM
# clocks ran before this release, must find a difference, and say so in its verdict; a run that
# ends without an answer fails the case
lowpower-equivalence-case: $(LOWPOWER_EQUIVALENCE)/pass
	rm -rf $(LOWPOWER_EQUIVALENCE)/case
	cp -r $(LOWPOWER_EQUIVALENCE)/placed $(LOWPOWER_EQUIVALENCE)/case
	rm -f $(LOWPOWER_EQUIVALENCE)/case/run.log $(LOWPOWER_EQUIVALENCE)/case/report.json
	awk '/^ ICG.* \\u_input\.g_bank\[0\]\.u_bank\.u_clock_gate\.u_icg / { inside = 1 } \
	    inside && /\.ENA\(/ { line = NR } \
	    inside && /;$$/ { inside = 0 } \
	    { text[NR] = $$0 } \
	    END { if (!line) exit 1; sub(/\.ENA\([^)]*\)/, ".ENA(1'\''b1)", text[line]); \
	        for (n = 1; n <= NR; n++) print text[n] }' \
	    $(LOWPOWER_EQUIVALENCE)/placed/inputs/placed.v > $(LOWPOWER_EQUIVALENCE)/case/inputs/placed.v
	diff $(LOWPOWER_EQUIVALENCE)/placed/inputs/placed.v $(LOWPOWER_EQUIVALENCE)/case/inputs/placed.v; test $$? -eq 1
	cd $$(realpath $(LOWPOWER_EQUIVALENCE)/case) && ! $(EQUIVALENCE) job.yaml > run.log 2>&1
	grep "$(EQUIVALENCE_DIFFERENCE)" $(LOWPOWER_EQUIVALENCE)/case/run.log > $(LOWPOWER_EQUIVALENCE)/case/verdict.txt
	cut -c1-160 $(LOWPOWER_EQUIVALENCE)/case/verdict.txt

# CI: the sources, bench and the new lines' mutants, the flow to placement with its proof, the
# early sign-off and the floorplan and scan check
lowpower-ci: lowpower-bench lowpower-mutants lowpower-place lowpower-equivalence lowpower-equivalence-case \
    lowpower-early lowpower-check-floorplan

include lowpower/layout.mk
include lowpower/mutants.mk
include lowpower/measure.mk
