# release 1.3: the compact derivative, the synthesized netlist of release 1.1 in a smaller outline,
# with spare cells
COMPACT = build/compact
COMPACT_STAMPS = $(COMPACT)/stamps
COMPACT_FLOW = $(COMPACT)/flow
COMPACT_SETTINGS = SETTINGS=compact/settings.tcl
COMPACT_COMMON = $(COMMON) compact/settings.tcl
COMPACT_NETLIST = $(ECO1_SYNTH)/$(DESIGN).v

.PHONY: compact-floorplan compact-place compact-checks-constraints compact-cts compact-route compact-finish \
    compact-leakage compact-gds compact-early compact-check-floorplan compact-check-floorplan-case compact-bench \
    compact-checks compact-views signoff-compact compact-ci compact-picture compact-ir compact-units \
    compact-congestion

# compact_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of the derivative, with its log beside its database
compact_stage = @mkdir -p $(COMPACT_FLOW); $(COMPACT_SETTINGS) $(3) $(LAYOUT) $(COMPACT_FLOW)/$(1).log $(2) > /dev/null \
    || { tail -20 $(COMPACT_FLOW)/$(1).log; exit 1; }

# floorplan of release 1.0 at 68%, with the stage fences, the band blockage and the band straps
$(COMPACT_STAMPS)/floorplan: $(COMPACT_NETLIST) FORCE
	$(call stamp,$(COMPACT_NETLIST) $(COMPACT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	    flow/scan_swap.tcl flow/power_grid.tcl grade2/fences.tcl compact/floorplan.tcl compact/band_straps.tcl,$(LAYOUT))
$(COMPACT_FLOW)/1_floorplan.odb: $(COMPACT_STAMPS)/floorplan
	$(call compact_stage,1_floorplan,compact/floorplan.tcl)
	@grep -E "^(outline|fence|band)" $(COMPACT_FLOW)/1_floorplan.log

# first placement, spare cells and scan chains
$(COMPACT_STAMPS)/scan: $(COMPACT_FLOW)/1_floorplan.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/1_floorplan.odb $(COMPACT_COMMON) compact/scan_chains.tcl compact/spares.tcl \
	    flow/scan_stitch.tcl,$(LAYOUT))
$(COMPACT_FLOW)/2_1_scan.odb: $(COMPACT_STAMPS)/scan
	$(call compact_stage,2_1_scan,compact/scan_chains.tcl)
	@grep -E "^spare ring|^scan chain" $(COMPACT_FLOW)/2_1_scan.log; grep -c "^spare group" $(COMPACT_FLOW)/2_1_scan.log

$(COMPACT_STAMPS)/global: $(COMPACT_FLOW)/2_1_scan.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/2_1_scan.odb $(COMPACT_COMMON) compact/global_place.tcl,$(LAYOUT))
$(COMPACT_FLOW)/2_2_global.odb: $(COMPACT_STAMPS)/global
	$(call compact_stage,2_2_global,compact/global_place.tcl)

$(COMPACT_STAMPS)/resize: $(COMPACT_FLOW)/2_2_global.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/2_2_global.odb $(COMPACT_COMMON) flow/resize.tcl,$(LAYOUT))
$(COMPACT_FLOW)/2_3_resize.odb: $(COMPACT_STAMPS)/resize
	$(call compact_stage,2_3_resize,flow/resize.tcl)

$(COMPACT_STAMPS)/place: $(COMPACT_FLOW)/2_3_resize.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/2_3_resize.odb $(COMPACT_COMMON) flow/detail_place.tcl compact/detail_place.tcl,$(LAYOUT))
$(COMPACT_FLOW)/2_place.odb: $(COMPACT_STAMPS)/place
	$(call compact_stage,2_place,compact/detail_place.tcl)
	@grep -E "^(worst slack|tns|scan_en tree)" $(COMPACT_FLOW)/2_place.log

compact-floorplan: $(COMPACT_FLOW)/1_floorplan.odb
compact-place: $(COMPACT_FLOW)/2_place.odb

# constraint checks on the placed design, one mode at a time
$(COMPACT_STAMPS)/checks: $(COMPACT_FLOW)/2_place.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/2_place.odb $(COMPACT_COMMON) flow/check_constraints.tcl,$(LAYOUT))
$(COMPACT_FLOW)/checks.done: $(COMPACT_STAMPS)/checks
	$(call compact_stage,check_func,flow/check_constraints.tcl,MODE=func)
	$(call compact_stage,check_shift,flow/check_constraints.tcl,MODE=shift)
	@touch $@

compact-checks-constraints: $(COMPACT_FLOW)/checks.done

# clock tree, route, finish and leakage recovery, as the flow's stages
$(COMPACT_STAMPS)/cts: $(COMPACT_FLOW)/2_place.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/2_place.odb $(COMPACT_COMMON) $(LATE) $(LAYOUT_HOOKS) flow/cts.tcl,$(LAYOUT))
$(COMPACT_FLOW)/3_cts.odb: $(COMPACT_STAMPS)/cts
	$(call compact_stage,3_cts,flow/cts.tcl)
	@grep "^scene" $(COMPACT_FLOW)/3_cts.log | tail -4

$(COMPACT_STAMPS)/route: $(COMPACT_FLOW)/3_cts.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/3_cts.odb $(COMPACT_COMMON) $(LATE) flow/route.tcl,$(LAYOUT))
$(COMPACT_FLOW)/4_route.odb: $(COMPACT_STAMPS)/route
	$(call compact_stage,4_route,flow/route.tcl)
	@grep "^scene" $(COMPACT_FLOW)/4_route.log | tail -4

$(COMPACT_STAMPS)/finish: $(COMPACT_FLOW)/4_route.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/4_route.odb $(COMPACT_COMMON) $(LATE) flow/finish.tcl,$(LAYOUT))
$(COMPACT_FLOW)/5_final.odb: $(COMPACT_STAMPS)/finish
	$(call compact_stage,5_final,flow/finish.tcl)
	@grep "^scene" $(COMPACT_FLOW)/5_final.log | tail -4

$(COMPACT_STAMPS)/leakage: $(COMPACT_FLOW)/5_final.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/5_final.odb $(COMPACT_FLOW)/5_final.spef $(COMPACT_COMMON) $(LATE) flow/leakage.tcl,$(LAYOUT))
$(COMPACT_FLOW)/6_final.odb: $(COMPACT_STAMPS)/leakage
	$(call compact_stage,6_final,flow/leakage.tcl)
	@grep -E "^(swapped|scene)" $(COMPACT_FLOW)/6_final.log | tail -5

$(COMPACT_STAMPS)/gds: $(COMPACT_FLOW)/6_final.odb FORCE
	$(call stamp,$(COMPACT_FLOW)/6_final.def flow/stream_gds.py,$(STREAM))
$(COMPACT_FLOW)/6_final.gds: $(COMPACT_STAMPS)/gds
	$(STREAM) $(COMPACT_FLOW)/6_final.def $@ > $(COMPACT_FLOW)/6_final_gds.log 2>&1 \
	    || { tail -20 $(COMPACT_FLOW)/6_final_gds.log; exit 1; }

compact-cts: $(COMPACT_FLOW)/3_cts.odb
compact-route: $(COMPACT_FLOW)/4_route.odb
compact-finish: $(COMPACT_FLOW)/5_final.odb
compact-leakage: $(COMPACT_FLOW)/6_final.odb
compact-gds: $(COMPACT_FLOW)/6_final.gds

# sign-off of constraints and taps on the placed design, and the bench of release 1.1
SIGNOFF_COMPACT = signoff run signoff/$(DESIGN)_compact.toml

compact-early: $(COMPACT_FLOW)/2_place.odb
	$(SIGNOFF_COMPACT) --early $(COMPACT_FLOW)/2_place.def --out build/signoff/compact_early

compact-bench: $(ECO1)/patched
	$(SIGNOFF_COMPACT) --only lock,design,bench --out build/signoff/compact_bench

# floorplan and scan targets, on the floorplan and on the placed design
check_compact_floorplan = $(COMPACT_SETTINGS) DEF=$(1) $(LAYOUT_CHECK) -log $(2) scripts/check_floorplan.tcl > /dev/null \
    || { tail -20 $(2); exit 1; }

compact-check-floorplan: $(COMPACT_FLOW)/2_place.odb
	$(call check_compact_floorplan,$(COMPACT_FLOW)/1_floorplan.def,$(COMPACT_FLOW)/check_floorplan.log)
	@grep -E "^(utilization|outline)" $(COMPACT_FLOW)/check_floorplan.log
	$(call check_compact_floorplan,$(COMPACT_FLOW)/2_place.def,$(COMPACT_FLOW)/check_placement.log)
	@tail -1 $(COMPACT_FLOW)/check_placement.log

# the same check on the floorplan with the histogram's first pin moved to the south edge must fail
compact-check-floorplan-case: $(COMPACT_FLOW)/1_floorplan.odb
	sed '/^    - hist_tdata\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 0 ) N/' $(COMPACT_FLOW)/1_floorplan.def \
	    > $(COMPACT_FLOW)/moved_pin.def
	! $(COMPACT_SETTINGS) DEF=$(COMPACT_FLOW)/moved_pin.def $(LAYOUT_CHECK) -log $(COMPACT_FLOW)/check_floorplan_case.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep "hist_tdata\[0\] is on the south side, not north" $(COMPACT_FLOW)/check_floorplan_case.log

# CI leaves the constraint checks of the placed derivative to the early sign-off, which reads the
# same constraints, to stay within its time.
compact-ci: compact-bench compact-place compact-early compact-check-floorplan compact-check-floorplan-case

# worst setup slack by unit and port path, placed with estimated wires and final with extraction,
# beside release 1.1's final layout
compact-units: $(COMPACT_FLOW)/6_final.odb
	$(COMPACT_SETTINGS) DATABASE=$(COMPACT_FLOW)/2_place.odb $(LAYOUT_CHECK) -log $(COMPACT_FLOW)/units_placed.log \
	    scripts/report_units.tcl > /dev/null
	$(COMPACT_SETTINGS) DATABASE=$(COMPACT_FLOW)/6_final.odb SPEF=$(COMPACT_FLOW)/6_final.spef PROPAGATED=1 \
	    $(LAYOUT_CHECK) -log $(COMPACT_FLOW)/units_final.log scripts/report_units.tcl > /dev/null
	DATABASE=$(ECO1_FLOW)/6_final.odb SPEF=$(ECO1_FLOW)/6_final.spef PROPAGATED=1 \
	    $(LAYOUT_CHECK) -log $(COMPACT_FLOW)/units_release_1_1.log scripts/report_units.tcl > /dev/null
	@for log in units_release_1_1 units_placed units_final; do \
	    echo "$$log:"; grep -E "^(unit|port|stage)" $(COMPACT_FLOW)/$$log.log; \
	done

# global-route demand by band and layer, from the guides of the placed design with its tree
compact-congestion: $(COMPACT_FLOW)/3_cts.odb
	$(COMPACT_SETTINGS) DATABASE=$(COMPACT_FLOW)/3_cts.odb GUIDES=$(COMPACT_FLOW)/congestion.guide \
	    $(LAYOUT_CHECK) -log $(COMPACT_FLOW)/congestion.log scripts/congestion_map.tcl > /dev/null
	python3 scripts/congestion_map.py $(COMPACT_FLOW)/congestion.guide $(COMPACT_FLOW)/3_cts.def

# spare cells of the final layout, checked, and listed as a hand-off view
SPARE_GROUPS = 23
check_spares = $(COMPACT_SETTINGS) SPARE_GROUPS=$(SPARE_GROUPS) DEF=$(1) SPARE_LIST=$(2) $(LAYOUT_CHECK) -log $(3) \
    scripts/check_spares.tcl > /dev/null

compact-spares: $(COMPACT_FLOW)/6_final.odb
	@mkdir -p $(COMPACT)/checks $(COMPACT)/views
	$(call check_spares,$(COMPACT_FLOW)/6_final.def,$(COMPACT)/views/$(DESIGN)_spares.txt,$(COMPACT)/checks/spares.log) \
	    || { sed -n '/^check_spares:/,$$p' $(COMPACT)/checks/spares.log; exit 1; }
	@sed -n '/^check_spares:/,$$p' $(COMPACT)/checks/spares.log

# a copy of the final layout with a group's XOR taken out of the spares, a NAND input untied and a
# spare flop's clock pin cut must fail on all three
compact-spares-case: $(COMPACT_FLOW)/6_final.odb
	@mkdir -p $(COMPACT)/checks
	sed -e 's/spare_g05_xor2/logic_g05_xor2/g' -e 's/ ( spare_g06_nand2_0 A )//' -e 's/ ( spare_g07_flop CLK )//' \
	    $(COMPACT_FLOW)/6_final.def > $(COMPACT)/checks/spoiled_spares.def
	! $(call check_spares,$(COMPACT)/checks/spoiled_spares.def,$(COMPACT)/checks/spoiled_spares.txt,$(COMPACT)/checks/spares_case.log)
	grep "spare_g05_xor2 is missing" $(COMPACT)/checks/spares_case.log
	grep "spare_g06_nand2_0/A is not tied by a spare tie cell" $(COMPACT)/checks/spares_case.log
	grep "spare_g07_flop is clocked from no port, not clk" $(COMPACT)/checks/spares_case.log

# the project's own checks on the final layout, with their results under build/compact/checks: the
# floorplan at 68% and the scan chains, and the Vt mix judged without the spares
COMPACT_CHECKS = $(COMPACT_SETTINGS) CHECKS=$(COMPACT)/checks NETLIST=$(COMPACT_FLOW)/6_final.v \
    CHECK_DEF=$(COMPACT_FLOW)/6_final.def SKEW_DEF=$(COMPACT_FLOW)/6_final.def SKEW_SPEF=$(COMPACT_FLOW)/6_final.spef \
    LEAKAGE_DEFS="$(COMPACT_FLOW)/5_final.def $(COMPACT_FLOW)/6_final.def" \
    RESET_NETLISTS="$(COMPACT_NETLIST) $(COMPACT_FLOW)/6_final.v"

compact-checks: $(COMPACT_FLOW)/6_final.gds
	@mkdir -p $(COMPACT)/checks
	$(call check_compact_floorplan,$(COMPACT_FLOW)/1_floorplan.def,$(COMPACT)/checks/check_floorplan.log)
	@grep -E "^(utilization|check_floorplan)" $(COMPACT)/checks/check_floorplan.log
	$(call check_compact_floorplan,$(COMPACT_FLOW)/6_final.def,$(COMPACT)/checks/check_final.log)
	@grep -E "^(chain|scan_en|check_floorplan)" $(COMPACT)/checks/check_final.log
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) scan-shift reset-x check-utilization check-skew report-leakage
	python3 scripts/band_density.py $(COMPACT_FLOW)/6_final.def
	python3 scripts/check_vt.py --report $(COMPACT_FLOW)/6_final.def
	python3 scripts/check_vt.py --exclude spare_ $(COMPACT_FLOW)/6_final.def
	$(MAKE) --no-print-directory compact-spares compact-spares-case

# hand-off views of the derivative, read back as those of 1.0, with the spare list beside them
COMPACT_VIEWS = $(COMPACT_SETTINGS) VIEWS=$(COMPACT)/views FINAL=$(COMPACT_FLOW)/6_final VIEWS_STAMP=$(COMPACT_STAMPS)/views

compact-views: $(COMPACT_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(COMPACT_VIEWS) check-views check-views-case
	$(MAKE) --no-print-directory compact-spares

# sign-off of the derivative, after its build and own checks, then its views
signoff-compact: compact-gds compact-checks
	sha256sum $(COMPACT_FLOW)/6_final.def
	$(SIGNOFF_COMPACT) --out build/signoff/compact -j 8
	$(MAKE) --no-print-directory compact-views

# static drop by band, from the sign-off's IR check of the derivative
compact-ir:
	python3 scripts/ir_by_band.py build/signoff/compact/ir $(COMPACT_FLOW)/6_final.def

# picture of the derivative's final layout, captioned with its run, as in
# make compact-picture RUN="compact derivative, run 016, commit abc1234"
compact-picture: $(COMPACT_FLOW)/6_final.odb
	$(PYTHON_EXE) doc/layout.py $(COMPACT_FLOW)/6_final.def doc/layout_compact.png "$(RUN)"
