# release 1.5: the 12-tap derivative with 192-bit templates in a 256x64 template store, a new
# implementation from its own synthesis in its own outline
TAPS12 = build/taps12
TAPS12_STAMPS = $(TAPS12)/stamps
TAPS12_SYNTH = $(TAPS12)/synth
TAPS12_FLOW = $(TAPS12)/flow
TAPS12_PATCHES = eco/rtl.patch eco/bench.patch eco2/rtl.patch eco2/bench.patch \
    $(wildcard taps12/rtl.patch taps12/bench.patch)

.PHONY: taps12-source taps12-synth taps12-bench taps12-narrow taps12-narrow-case taps12-filter-size \
    taps12-equivalence taps12-equivalence-case taps12-extraction eco2-extraction taps12-ci

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/taps12 and take the
# patches of releases 1.1 and 1.4, then those of the derivative; the vectors are generated again
# from the patched model.
TAPS12_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(TAPS12_PATCHES)

$(TAPS12_STAMPS)/source: FORCE
	$(call stamp,$(TAPS12_INPUTS),$(TAPS12_PATCHES))

$(TAPS12)/patched: $(TAPS12_STAMPS)/source
	rm -rf $(TAPS12)/rtl $(TAPS12)/tb $(TAPS12)/model $(TAPS12)/tests $@
	cp -r rtl tb model tests $(TAPS12)/
	@for patch in $(TAPS12_PATCHES); do patch -p1 -s -d $(TAPS12) < $$patch || exit 1; done
	cd $(TAPS12) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

taps12-source: $(TAPS12)/patched

# synthesis of the derivative's RTL
TAPS12_RTL = $$(ls $(TAPS12)/rtl/*.v | sort)

$(TAPS12_STAMPS)/synth: $(TAPS12)/patched FORCE
	$(call stamp,$(TAPS12_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(TAPS12_SYNTH)/$(DESIGN).v: $(TAPS12_STAMPS)/synth
	@mkdir -p $(TAPS12_SYNTH)
	$(SYNTHESIS) $(TAPS12_SYNTH) $(TAPS12_RTL) > $(TAPS12_SYNTH)/synth.log 2>&1 || { tail -20 $(TAPS12_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(TAPS12_SYNTH)/synth.log)

taps12-synth: $(TAPS12_SYNTH)/$(DESIGN).v

# the filter alone at 8 taps of 128-bit templates and at 12 taps of 192-bit ones, for the sizing table
taps12-filter-size: $(TAPS12)/patched
	@for size in "8 128" "12 192"; do \
	    set -- $$size; mkdir -p $(TAPS12)/filter_$$1; \
	    $(SYNTHESIS_UNIT) $(TAPS12)/filter_$$1 hpu_filter "TAPS=$$1 TEMPLATE_BITS=$$2" $(TAPS12)/rtl/hpu_filter.v \
	        > $(TAPS12)/filter_$$1/synth.log 2>&1 || { tail -20 $(TAPS12)/filter_$$1/synth.log; exit 1; }; \
	    echo "filter at $$1 taps:" $$(grep -E "^(cells|registers|area)" $(TAPS12)/filter_$$1/results.txt); \
	done

# release 1.4's parameters
# At 8 taps and 128-bit templates the derivative's RTL must give release 1.4's synthesized netlist
# byte for byte, but for the template store's instance name, which gains the generate branch.
# narrow_netlist FOLDER EDIT synthesizes a copy of the derivative's RTL at those parameters, with
# the sed expression EDIT applied to the sequencer, and renames the instance back.
narrow_netlist = rm -rf $(1); mkdir -p $(1)/rtl $(1)/synth; cp $(TAPS12)/rtl/*.v $(1)/rtl/; \
    sed -i -e 's/\(parameter *TAPS *= *\)12,/\18,/' -e 's/\(parameter *TEMPLATE_BITS *= *\)192,/\1128,/' \
        $(1)/rtl/vanderhoof_hpu.v; \
    grep -q "TAPS *= 8," $(1)/rtl/vanderhoof_hpu.v && grep -q "TEMPLATE_BITS = 128," $(1)/rtl/vanderhoof_hpu.v; \
    sed -i -e '$(2)' $(1)/rtl/hpu_sequencer.v; \
    $(SYNTHESIS) $(1)/synth $$(ls $(1)/rtl/*.v | sort) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }; \
    sed 's/u_sequencer\.narrow\.u_template\./u_sequencer.u_template./' $(1)/synth/$(DESIGN).v > $(1)/narrow.v

taps12-narrow: $(TAPS12)/patched $(ECO2_SYNTH)/$(DESIGN).v
	@$(call narrow_netlist,$(TAPS12)/narrow,)
	cmp $(TAPS12)/narrow/narrow.v $(ECO2_SYNTH)/$(DESIGN).v
	@echo "taps12-narrow: the RTL at 8 taps and 128-bit templates gives release 1.4's netlist"

# the same with the write guard's bound one step longer must differ
taps12-narrow-case: $(TAPS12)/patched $(ECO2_SYNTH)/$(DESIGN).v
	@$(call narrow_netlist,$(TAPS12)/narrow_case,s/TEMPLATE_LAST - 10.d1/TEMPLATE_LAST/)
	! cmp -s $(TAPS12)/narrow_case/narrow.v $(ECO2_SYNTH)/$(DESIGN).v
	@echo "taps12-narrow-case: a changed guard gives another netlist"

# testbench of the derivative, with coverage and mutants
SIGNOFF_TAPS12 = signoff run signoff/$(DESIGN)_taps12.toml

taps12-bench: $(TAPS12)/patched
	$(SIGNOFF_TAPS12) --only lock,design,bench,coverage,mutants --out build/signoff/taps12_bench

# equivalence of the placed netlist with the derivative's RTL
# The RTL is proved against the synthesized netlist with the hints of synthesis, then against the
# placed netlist with the same hints. The placed netlist holds spare flops that synthesis has not,
# so it is proved against the RTL with the registers free rather than register by register
# against synthesis.
TAPS12_EQUIVALENCE = $(TAPS12)/equivalence
taps12_prove = cd $$(realpath $(TAPS12_EQUIVALENCE)/$(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
    || { tail -3 run.log; exit 1; }; tail -1 run.log | cut -c1-160

$(TAPS12_STAMPS)/equivalence: $(TAPS12_FLOW)/2_place.odb FORCE
	$(call stamp,$(TAPS12_RTL) $(TAPS12_SYNTH)/$(DESIGN).v $(TAPS12_FLOW)/2_place.odb flow/functional_netlist.tcl \
	    $(EQUIVALENCE_PLACED_JOBS),$(REFERENCE) $(EQUIVALENCE))
$(TAPS12_EQUIVALENCE)/pass: $(TAPS12_STAMPS)/equivalence
	rm -rf $(TAPS12_EQUIVALENCE)
	mkdir -p $(TAPS12_EQUIVALENCE)/synthesis/inputs $(TAPS12_EQUIVALENCE)/placed/inputs
	$(REFERENCE) -o $(TAPS12_EQUIVALENCE)/synthesis/inputs/reference.v $(TAPS12_RTL) > $(TAPS12_EQUIVALENCE)/reference.log 2>&1
	cp -r $(TAPS12_SYNTH)/hints $(TAPS12_EQUIVALENCE)/synthesis/inputs/hints
	$(call variant_stage,TAPS12,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(TAPS12_SYNTH)/$(DESIGN).v FUNCTIONAL=$(TAPS12_EQUIVALENCE)/synthesis/inputs/synthesized.v)
	$(call variant_stage,TAPS12,functional_place,flow/functional_netlist.tcl,\
	    NETLIST=$(TAPS12_FLOW)/2_place.odb FUNCTIONAL=$(TAPS12_EQUIVALENCE)/placed/inputs/placed.v)
	cp -r $(TAPS12_EQUIVALENCE)/synthesis/inputs/reference.v $(TAPS12_EQUIVALENCE)/synthesis/inputs/reference.v.boxes \
	    $(TAPS12_EQUIVALENCE)/synthesis/inputs/hints $(TAPS12_EQUIVALENCE)/placed/inputs/
	@for job in $(EQUIVALENCE_PLACED_JOBS); do \
	    step=$$(basename $$job .yaml | sed 's/.*_//'); \
	    $(call job_file,$$job,$(TAPS12_EQUIVALENCE)/$$step/job.yaml); \
	done
	$(call taps12_prove,synthesis)
	$(call taps12_prove,placed)
	@touch $@

# the same proof with the D pin of u_input.hist_tready tied to the register's own output in the
# placed netlist must find a difference, and say so in its verdict; a run that ends without an
# answer fails the case. The change sits at one register, wherever the layout puts it. (The
# case had turned the 100th AND2 of the netlist into an OR2, which in the closed layout is a
# partial product of a filter multiplier, where no verdict came in 11 minutes.)
taps12-equivalence-case: $(TAPS12_EQUIVALENCE)/pass
	rm -rf $(TAPS12_EQUIVALENCE)/case
	cp -r $(TAPS12_EQUIVALENCE)/placed $(TAPS12_EQUIVALENCE)/case
	rm -f $(TAPS12_EQUIVALENCE)/case/run.log $(TAPS12_EQUIVALENCE)/case/report.json
	awk '/^ SDFH.* \\u_input\.hist_tready\$$_DFF_P_ / { inside = 1 } \
	    inside && match($$0, /\.QN\([^)]*\)/) { output = substr($$0, RSTART + 4, RLENGTH - 5) } \
	    inside && /\.D\(/ { line = NR } \
	    inside && /;$$/ { inside = 0 } \
	    { text[NR] = $$0 } \
	    END { if (!line || output == "") exit 1; sub(/\.D\([^)]*\)/, ".D(" output ")", text[line]); \
	        for (n = 1; n <= NR; n++) print text[n] }' \
	    $(TAPS12_EQUIVALENCE)/placed/inputs/placed.v > $(TAPS12_EQUIVALENCE)/case/inputs/placed.v
	! cmp -s $(TAPS12_EQUIVALENCE)/case/inputs/placed.v $(TAPS12_EQUIVALENCE)/placed/inputs/placed.v
	diff $(TAPS12_EQUIVALENCE)/placed/inputs/placed.v $(TAPS12_EQUIVALENCE)/case/inputs/placed.v; test $$? -eq 1
	cd $$(realpath $(TAPS12_EQUIVALENCE)/case) && ! $(EQUIVALENCE) job.yaml > run.log 2>&1
	grep "$(EQUIVALENCE_DIFFERENCE)" $(TAPS12_EQUIVALENCE)/case/run.log > $(TAPS12_EQUIVALENCE)/case/verdict.txt
	cut -c1-160 $(TAPS12_EQUIVALENCE)/case/verdict.txt

taps12-equivalence: $(TAPS12_EQUIVALENCE)/pass

# the flow's extraction against the sign-off's
# extraction_compare FOLDER,SETTINGS,DATABASE,FLOW SPEF,SIGNOFF FOLDER,COUNT,PINS times the COUNT
# worst setup endpoints of the sign-off at SS in func, and the pins given, with the flow's timer on
# the flow's SPEF and on the sign-off's, the latter also with the inputs of a gate that one net
# drives timed one at a time as the sign-off's timer takes them, and prints the gap by clock and
# data path, with the share of those joint inputs and what is left between the two timers.
define extraction_compare
@mkdir -p $(1)
python3 scripts/compare_extraction.py endpoints $(strip $(5))/timing/func/SS/sta.tsv $(6) $(foreach pin,$(7),'$(pin)') > $(1)/endpoints.txt
$(2) DATABASE=$(strip $(3)) SPEF=$(strip $(4)) ENDPOINTS=$(1)/endpoints.txt REPORT=$(1)/flow.rpt \
    $(LAYOUT_CHECK) -log $(1)/flow.log scripts/extraction_paths.tcl > /dev/null || { tail -5 $(1)/flow.log; exit 1; }
$(2) DATABASE=$(strip $(3)) SPEF=$(strip $(5))/parasitics/SS.spef ENDPOINTS=$(1)/endpoints.txt REPORT=$(1)/signoff.rpt \
    $(LAYOUT_CHECK) -log $(1)/signoff.log scripts/extraction_paths.tcl > /dev/null || { tail -5 $(1)/signoff.log; exit 1; }
$(2) DATABASE=$(strip $(3)) SPEF=$(strip $(5))/parasitics/SS.spef ENDPOINTS=$(1)/endpoints.txt REPORT=$(1)/alone.rpt \
    TIMER_SETTINGS=$(TIMER_INPUTS_ALONE) $(LAYOUT_CHECK) -log $(1)/alone.log scripts/extraction_paths.tcl > /dev/null \
    || { tail -5 $(1)/alone.log; exit 1; }
python3 scripts/compare_extraction.py compare $(1)/endpoints.txt $(strip $(5))/timing/func/SS/sta.tsv $(1)/flow.rpt \
    $(1)/signoff.rpt $(strip $(4)) $(strip $(5))/parasitics/SS.spef $(1)/alone.rpt | tee $(1)/compare.txt
endef

TAPS12_SIGNOFF_OUT ?= build/signoff/taps12
taps12-extraction: $(TAPS12_FLOW)/6_final.odb
	$(call extraction_compare,$(TAPS12)/extraction,$(TAPS12_SETTINGS),$(TAPS12_FLOW)/6_final.odb,\
	    $(TAPS12_FLOW)/6_final.spef,$(TAPS12_SIGNOFF_OUT),10,u_input.hist_tready$$_DFF_P_/D)

# release 1.4's hist_tready path, from its sign-off folder
ECO2_SIGNOFF_OUT ?= build/signoff/eco2
eco2-extraction:
	$(call extraction_compare,$(ECO2)/extraction,$(ECO2_SETTINGS),$(ECO2_FLOW)/6_final.odb,\
	    $(ECO2_FLOW)/6_final.spef,$(ECO2_SIGNOFF_OUT),0,u_input.hist_tready$$_DFF_P_/D)

# CI: the sources, bench and mutants, release 1.4's netlist at its parameters, the flow to placement
# with its checks and equivalence, the early sign-off and the floorplan and scan check
taps12-ci: taps12-bench taps12-mutants taps12-narrow taps12-narrow-case taps12-place taps12-equivalence \
    taps12-equivalence-case taps12-early \
    taps12-check-floorplan taps12-check-floorplan-case

include taps12/layout.mk
include taps12/mutants.mk
