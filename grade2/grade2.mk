# release 1.2: speed grade 2 at 888 ps, a new implementation in the slot of release 1.1
GRADE2 = build/grade2
GRADE2_STAMPS = $(GRADE2)/stamps
GRADE2_SYNTH = $(GRADE2)/synth
GRADE2_FLOW = $(GRADE2)/flow
GRADE2_PATCHES = eco/rtl.patch eco/bench.patch $(wildcard grade2/rtl.patch grade2/bench.patch)
GRADE2_SETTINGS = SETTINGS=grade2/settings.tcl
GRADE2_COMMON = $(COMMON) grade2/settings.tcl $(wildcard constraints/grade2/*.sdc)
GRADE2_SLOT = grade2/slot.def

.PHONY: grade2-source grade2-synth grade2-floorplan grade2-place grade2-checks-constraints grade2-cts \
    grade2-route grade2-finish grade2-leakage grade2-gds grade2-equivalence grade2-early \
    grade2-check-floorplan grade2-bench grade2-slot grade2-checks grade2-views signoff-grade2 grade2-ci \
    grade2-views-case grade2-check-floorplan-case grade2-picture

# grade2_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of grade 2, with its log beside its database
grade2_stage = @mkdir -p $(GRADE2_FLOW); $(GRADE2_SETTINGS) $(3) $(LAYOUT) $(GRADE2_FLOW)/$(1).log $(2) > /dev/null \
    || { tail -20 $(GRADE2_FLOW)/$(1).log; exit 1; }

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
$(GRADE2_STAMPS)/floorplan: $(GRADE2_SYNTH)/$(DESIGN).v FORCE
	$(call stamp,$(GRADE2_SYNTH)/$(DESIGN).v $(GRADE2_COMMON) $(GRADE2_SLOT) grade2/floorplan.tcl grade2/fences.tcl \
	    flow/scan_swap.tcl flow/power_grid.tcl,$(LAYOUT))
$(GRADE2_FLOW)/1_floorplan.odb: $(GRADE2_STAMPS)/floorplan
	$(call grade2_stage,1_floorplan,grade2/floorplan.tcl)
	@grep -E "^(slot|fence)" $(GRADE2_FLOW)/1_floorplan.log

$(GRADE2_STAMPS)/scan: $(GRADE2_FLOW)/1_floorplan.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/1_floorplan.odb $(GRADE2_COMMON) flow/scan_chains.tcl flow/scan_stitch.tcl,$(LAYOUT))
$(GRADE2_FLOW)/2_1_scan.odb: $(GRADE2_STAMPS)/scan
	$(call grade2_stage,2_1_scan,flow/scan_chains.tcl)

$(GRADE2_STAMPS)/global: $(GRADE2_FLOW)/2_1_scan.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/2_1_scan.odb $(GRADE2_COMMON) flow/global_place.tcl,$(LAYOUT))
$(GRADE2_FLOW)/2_2_global.odb: $(GRADE2_STAMPS)/global
	$(call grade2_stage,2_2_global,flow/global_place.tcl)

$(GRADE2_STAMPS)/resize: $(GRADE2_FLOW)/2_2_global.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/2_2_global.odb $(GRADE2_COMMON) flow/resize.tcl,$(LAYOUT))
$(GRADE2_FLOW)/2_3_resize.odb: $(GRADE2_STAMPS)/resize
	$(call grade2_stage,2_3_resize,flow/resize.tcl)

$(GRADE2_STAMPS)/place: $(GRADE2_FLOW)/2_3_resize.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/2_3_resize.odb $(GRADE2_COMMON) flow/detail_place.tcl,$(LAYOUT))
$(GRADE2_FLOW)/2_place.odb: $(GRADE2_STAMPS)/place
	$(call grade2_stage,2_place,flow/detail_place.tcl)
	@grep -E "^(worst slack|tns)" $(GRADE2_FLOW)/2_place.log

grade2-floorplan: $(GRADE2_FLOW)/1_floorplan.odb
grade2-place: $(GRADE2_FLOW)/2_place.odb

# constraint checks on the placed design, one mode at a time
$(GRADE2_STAMPS)/checks: $(GRADE2_FLOW)/2_place.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/2_place.odb $(GRADE2_COMMON) flow/check_constraints.tcl,$(LAYOUT))
$(GRADE2_FLOW)/checks.done: $(GRADE2_STAMPS)/checks
	$(call grade2_stage,check_func,flow/check_constraints.tcl,MODE=func)
	$(call grade2_stage,check_shift,flow/check_constraints.tcl,MODE=shift)
	@touch $@

grade2-checks-constraints: $(GRADE2_FLOW)/checks.done

# clock tree, route, finish and leakage recovery, as the flow's stages
$(GRADE2_STAMPS)/cts: $(GRADE2_FLOW)/2_place.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/2_place.odb $(GRADE2_COMMON) $(LATE) $(LAYOUT_HOOKS) flow/cts.tcl,$(LAYOUT))
$(GRADE2_FLOW)/3_cts.odb: $(GRADE2_STAMPS)/cts
	$(call grade2_stage,3_cts,flow/cts.tcl)
	@grep "^scene" $(GRADE2_FLOW)/3_cts.log | tail -4

$(GRADE2_STAMPS)/route: $(GRADE2_FLOW)/3_cts.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/3_cts.odb $(GRADE2_COMMON) $(LATE) flow/route.tcl,$(LAYOUT))
$(GRADE2_FLOW)/4_route.odb: $(GRADE2_STAMPS)/route
	$(call grade2_stage,4_route,flow/route.tcl)
	@grep "^scene" $(GRADE2_FLOW)/4_route.log | tail -4

$(GRADE2_STAMPS)/finish: $(GRADE2_FLOW)/4_route.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/4_route.odb $(GRADE2_COMMON) $(LATE) flow/finish.tcl,$(LAYOUT))
$(GRADE2_FLOW)/5_final.odb: $(GRADE2_STAMPS)/finish
	$(call grade2_stage,5_final,flow/finish.tcl)
	@grep "^scene" $(GRADE2_FLOW)/5_final.log | tail -4

$(GRADE2_STAMPS)/leakage: $(GRADE2_FLOW)/5_final.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/5_final.odb $(GRADE2_FLOW)/5_final.spef $(GRADE2_COMMON) $(LATE) flow/leakage.tcl,$(LAYOUT))
$(GRADE2_FLOW)/6_final.odb: $(GRADE2_STAMPS)/leakage
	$(call grade2_stage,6_final,flow/leakage.tcl)
	@grep -E "^(swapped|scene)" $(GRADE2_FLOW)/6_final.log | tail -5

$(GRADE2_STAMPS)/gds: $(GRADE2_FLOW)/6_final.odb FORCE
	$(call stamp,$(GRADE2_FLOW)/6_final.def flow/stream_gds.py,$(STREAM))
$(GRADE2_FLOW)/6_final.gds: $(GRADE2_STAMPS)/gds
	$(STREAM) $(GRADE2_FLOW)/6_final.def $@ > $(GRADE2_FLOW)/6_final_gds.log 2>&1 \
	    || { tail -20 $(GRADE2_FLOW)/6_final_gds.log; exit 1; }

grade2-cts: $(GRADE2_FLOW)/3_cts.odb
grade2-route: $(GRADE2_FLOW)/4_route.odb
grade2-finish: $(GRADE2_FLOW)/5_final.odb
grade2-leakage: $(GRADE2_FLOW)/6_final.odb
grade2-gds: $(GRADE2_FLOW)/6_final.gds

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
	$(call grade2_stage,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(GRADE2_SYNTH)/$(DESIGN).v FUNCTIONAL=$(GRADE2_EQUIVALENCE)/synthesis/inputs/synthesized.v)
	$(call grade2_stage,functional_place,flow/functional_netlist.tcl,\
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

# sign-off of constraints and taps on the placed design
SIGNOFF_GRADE2 = signoff run signoff/$(DESIGN)_grade2.toml

grade2-early: $(GRADE2_FLOW)/2_place.odb
	$(SIGNOFF_GRADE2) --early $(GRADE2_FLOW)/2_place.def --out build/signoff/grade2_early

# floorplan and scan targets in the slot of release 1.1, on the floorplan and on the placed design
check_grade2_floorplan = $(GRADE2_SETTINGS) DEF=$(1) $(LAYOUT_CHECK) -log $(2) scripts/check_floorplan.tcl > /dev/null \
    || { tail -20 $(2); exit 1; }

grade2-check-floorplan: $(GRADE2_FLOW)/2_place.odb
	$(call check_grade2_floorplan,$(GRADE2_FLOW)/1_floorplan.def,$(GRADE2_FLOW)/check_floorplan.log)
	@grep -E "^(utilization|slot)" $(GRADE2_FLOW)/check_floorplan.log
	$(call check_grade2_floorplan,$(GRADE2_FLOW)/2_place.def,$(GRADE2_FLOW)/check_placement.log)
	@tail -1 $(GRADE2_FLOW)/check_placement.log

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

# the project's own checks on the grade's final layout, with their results under build/grade2/checks
GRADE2_CHECKS = $(GRADE2_SETTINGS) CHECKS=$(GRADE2)/checks NETLIST=$(GRADE2_FLOW)/6_final.v \
    CHECK_DEF=$(GRADE2_FLOW)/6_final.def SKEW_DEF=$(GRADE2_FLOW)/6_final.def SKEW_SPEF=$(GRADE2_FLOW)/6_final.spef \
    LEAKAGE_DEFS="$(GRADE2_FLOW)/5_final.def $(GRADE2_FLOW)/6_final.def" \
    RESET_NETLISTS="$(GRADE2_SYNTH)/$(DESIGN).v $(GRADE2_FLOW)/6_final.v"

grade2-checks: $(GRADE2_FLOW)/6_final.gds
	@mkdir -p $(GRADE2)/checks
	$(call check_grade2_floorplan,$(GRADE2_FLOW)/6_final.def,$(GRADE2)/checks/check_floorplan.log)
	@tail -1 $(GRADE2)/checks/check_floorplan.log
	$(MAKE) --no-print-directory $(GRADE2_CHECKS) scan-shift reset-x check-utilization check-vt check-skew report-leakage

# hand-off views of the grade's layout, read back as those of 1.0, and its abstract's pins against
# those of release 1.1
GRADE2_VIEWS = $(GRADE2_SETTINGS) VIEWS=$(GRADE2)/views FINAL=$(GRADE2_FLOW)/6_final VIEWS_STAMP=$(GRADE2_STAMPS)/views

grade2-views: $(GRADE2_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(GRADE2_VIEWS) check-views check-views-case
	$(MAKE) --no-print-directory $(ECO1_VIEWS) $(ECO1)/views/$(DESIGN).lef
	python3 scripts/compare_lef_pins.py $(ECO1)/views/$(DESIGN).lef $(GRADE2)/views/$(DESIGN).lef

# an abstract with one pin moved must differ from that of release 1.1
grade2-views-case: grade2-views
	sed '/^  PIN echo_tdata\[0\]$$/,/^  END echo_tdata\[0\]$$/s/RECT .*/RECT  0 3.168 0.084 3.192 ;/' \
	    $(GRADE2)/views/$(DESIGN).lef > $(GRADE2)/views/checks/moved_pin.lef
	! python3 scripts/compare_lef_pins.py $(ECO1)/views/$(DESIGN).lef $(GRADE2)/views/checks/moved_pin.lef \
	    > $(GRADE2)/views/checks/moved_pin.log
	grep "echo_tdata\[0\]" $(GRADE2)/views/checks/moved_pin.log

# sign-off of the grade's layout, after its build, slot and own checks, then its views
signoff-grade2: grade2-gds grade2-slot grade2-checks
	sha256sum $(GRADE2_FLOW)/6_final.def
	$(SIGNOFF_GRADE2) --out build/signoff/grade2 -j 8
	$(MAKE) --no-print-directory grade2-views-case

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
