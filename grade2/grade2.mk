# release 1.2: speed grade 2 at 888 ps, a new implementation in the slot of release 1.1
GRADE2 = build/grade2
GRADE2_STAMPS = $(GRADE2)/stamps
GRADE2_SYNTH = $(GRADE2)/synth
GRADE2_FLOW = $(GRADE2)/flow
GRADE2_PATCHES = eco/rtl.patch eco/bench.patch $(wildcard grade2/rtl.patch grade2/bench.patch)
GRADE2_SETTINGS = SETTINGS=grade2/settings.tcl
GRADE2_COMMON = $(COMMON) grade2/settings.tcl $(wildcard constraints/grade2/*.sdc)
GRADE2_SLOT = grade2/slot.def

.PHONY: grade2-source grade2-synth grade2-equivalence grade2-bench grade2-slot grade2-ci grade2-views-case \
    grade2-check-floorplan-case grade2-picture

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/grade2 and take the
# patches of release 1.1, then those of the grade; the vectors are generated again from the model.
# The bench of release 1.1 reads its vectors from the eco1 build, which the same model writes, so
# those sources are made first.
GRADE2_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(GRADE2_PATCHES)

$(GRADE2_STAMPS)/source: FORCE
	$(call stamp,$(GRADE2_INPUTS),$(GRADE2_PATCHES))

$(GRADE2)/patched: $(GRADE2_STAMPS)/source $(ECO1)/patched
	rm -rf $(GRADE2)/rtl $(GRADE2)/tb $(GRADE2)/model $(GRADE2)/tests $@
	cp -r rtl tb model tests $(GRADE2)/
	@for patch in $(GRADE2_PATCHES); do patch -p1 -s -d $(GRADE2) < $$patch || exit 1; done
	cd $(GRADE2) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

grade2-source: $(GRADE2)/patched

# synthesis of the patched RTL for the grade's clock
GRADE2_RTL = $$(ls $(GRADE2)/rtl/*.v | sort)

$(GRADE2_STAMPS)/synth: $(GRADE2)/patched FORCE
	$(call stamp,$(GRADE2_RTL) tools/synth.tcl $(wildcard constraints/*.sdc constraints/grade2/*.sdc),$(SYNTHESIS) grade2)

$(GRADE2_SYNTH)/$(DESIGN).v: $(GRADE2_STAMPS)/synth
	@mkdir -p $(GRADE2_SYNTH)
	CONSTRAINTS=constraints/grade2 $(SYNTHESIS) $(GRADE2_SYNTH) $(GRADE2_RTL) > $(GRADE2_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(GRADE2_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(GRADE2_SYNTH)/synth.log)

grade2-synth: $(GRADE2_SYNTH)/$(DESIGN).v

# floorplan in the slot of release 1.1, then the flow's stages with the grade's settings
GRADE2_NETLIST = $(GRADE2_SYNTH)/$(DESIGN).v
GRADE2_FLOORPLAN = grade2/floorplan.tcl
GRADE2_FLOORPLAN_INPUTS = $(GRADE2_SLOT) grade2/floorplan.tcl grade2/fences.tcl flow/scan_swap.tcl flow/power_grid.tcl
GRADE2_FLOORPLAN_REPORT = @grep -E "^(slot|fence)" $(GRADE2_FLOW)/1_floorplan.log
GRADE2_CHECK_FLOORPLAN_LINES = ^(utilization|slot)

$(eval $(call variant_stages,grade2,GRADE2))

# equivalence of the placed netlist with the grade's RTL, in two steps as for 1.0: the RTL against
# the synthesized netlist with the hints of synthesis, then that netlist against the placed one
GRADE2_EQUIVALENCE = $(GRADE2)/equivalence
grade2_prove = cd $$(realpath $(GRADE2_EQUIVALENCE)/$(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
    || { tail -3 run.log; exit 1; }; tail -1 run.log | cut -c1-160

$(GRADE2_STAMPS)/equivalence: $(GRADE2_FLOW)/2_place.odb FORCE
	$(call stamp,$(GRADE2_RTL) $(GRADE2_SYNTH)/$(DESIGN).v $(GRADE2_FLOW)/2_place.odb flow/functional_netlist.tcl \
	    $(EQUIVALENCE_JOBS),$(REFERENCE) $(EQUIVALENCE))
$(GRADE2_EQUIVALENCE)/pass: $(GRADE2_STAMPS)/equivalence
	rm -rf $(GRADE2_EQUIVALENCE)
	mkdir -p $(GRADE2_EQUIVALENCE)/synthesis/inputs $(GRADE2_EQUIVALENCE)/layout/inputs
	$(REFERENCE) -o $(GRADE2_EQUIVALENCE)/synthesis/inputs/reference.v $(GRADE2_RTL) > $(GRADE2_EQUIVALENCE)/reference.log 2>&1
	cp -r $(GRADE2_SYNTH)/hints $(GRADE2_EQUIVALENCE)/synthesis/inputs/hints
	$(call variant_stage,GRADE2,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(GRADE2_SYNTH)/$(DESIGN).v FUNCTIONAL=$(GRADE2_EQUIVALENCE)/synthesis/inputs/synthesized.v)
	$(call variant_stage,GRADE2,functional_place,flow/functional_netlist.tcl,\
	    NETLIST=$(GRADE2_FLOW)/2_place.odb FUNCTIONAL=$(GRADE2_EQUIVALENCE)/layout/inputs/placed.v)
	cp $(GRADE2_EQUIVALENCE)/synthesis/inputs/synthesized.v $(GRADE2_EQUIVALENCE)/layout/inputs/
	@for job in $(EQUIVALENCE_JOBS); do \
	    step=$$(basename $$job .yaml | sed 's/.*_//'); \
	    $(call job_file,$$job,$(GRADE2_EQUIVALENCE)/$$step/job.yaml); \
	done
	$(call grade2_prove,synthesis)
	$(call grade2_prove,layout)
	@touch $@

grade2-equivalence: $(GRADE2_EQUIVALENCE)/pass

# the same check on the grade's floorplan with one pin moved 10 um east must fail
grade2-check-floorplan-case: $(GRADE2_FLOW)/1_floorplan.odb
	sed '/^    - echo_tdata\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) /FIXED ( 1\1 /' $(GRADE2_FLOW)/1_floorplan.def \
	    > $(GRADE2_FLOW)/moved_pin.def
	! $(GRADE2_SETTINGS) DEF=$(GRADE2_FLOW)/moved_pin.def $(LAYOUT_CHECK) -log $(GRADE2_FLOW)/check_floorplan_case.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep "echo_tdata\[0\] is not at its released place" $(GRADE2_FLOW)/check_floorplan_case.log

# the slot, written again from the final DEF of release 1.1, must equal the committed one
grade2-slot: $(ECO1_FLOW)/6_final.odb
	@mkdir -p $(GRADE2)
	python3 grade2/slot.py $(ECO1_FLOW)/6_final.def $(GRADE2)/slot.def
	cmp $(GRADE2)/slot.def $(GRADE2_SLOT)

# final layout, with its own checks under build/grade2/checks, its views read back and its
# abstract's pins compared with those of release 1.1, and a sign-off that also needs the slot
GRADE2_VIEW_TARGETS = $(ECO1_VIEWS) $(ECO1)/views/$(DESIGN).lef
GRADE2_MORE_VIEWS = python3 scripts/compare_lef_pins.py $(ECO1)/views/$(DESIGN).lef $(GRADE2)/views/$(DESIGN).lef
GRADE2_SIGNOFF_NEEDS = grade2-slot
GRADE2_SIGNOFF_VIEWS = grade2-views-case

$(eval $(call variant_final,grade2,GRADE2))

# an abstract with one pin moved must differ from that of release 1.1
grade2-views-case: grade2-views
	sed '/^  PIN echo_tdata\[0\]$$/,/^  END echo_tdata\[0\]$$/s/RECT .*/RECT  0 3.168 0.084 3.192 ;/' \
	    $(GRADE2)/views/$(DESIGN).lef > $(GRADE2)/views/checks/moved_pin.lef
	! python3 scripts/compare_lef_pins.py $(ECO1)/views/$(DESIGN).lef $(GRADE2)/views/checks/moved_pin.lef \
	    > $(GRADE2)/views/checks/moved_pin.log
	grep "echo_tdata\[0\]" $(GRADE2)/views/checks/moved_pin.log

include grade2/bench.mk

# testbench of the grade's sources at its period, for CI
grade2-bench: $(GRADE2)/patched
	$(SIGNOFF_GRADE2) --only lock,design,bench --out build/signoff/grade2_bench

grade2-ci: grade2-bench grade2-bench-periods grade2-bench-periods-case grade2-place grade2-checks-constraints grade2-early grade2-check-floorplan \
    grade2-check-floorplan-case grade2-equivalence

# picture of the grade's final layout beside that of release 1.1, captioned with its run, as in
# make grade2-picture RUN="speed grade 2, run 014, commit abc1234"
grade2-picture: $(GRADE2_FLOW)/6_final.odb
	$(PYTHON_EXE) doc/layout.py $(GRADE2_FLOW)/6_final.def doc/layout_grade2.png "$(RUN)"
