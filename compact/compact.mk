# release 1.3: the compact derivative, the synthesized netlist of release 1.1 in a smaller outline,
# with spare cells
COMPACT = build/compact
COMPACT_STAMPS = $(COMPACT)/stamps
COMPACT_FLOW = $(COMPACT)/flow
COMPACT_SETTINGS = SETTINGS=compact/settings.tcl
COMPACT_COMMON = $(COMMON) compact/settings.tcl
COMPACT_NETLIST = $(ECO1_SYNTH)/$(DESIGN).v

.PHONY: compact-bench compact-check-floorplan-case compact-ci compact-picture compact-ir compact-units \
    compact-congestion compact-spares compact-spares-case

# floorplan of release 1.0 at 68%, with the stage fences, the band blockage and the band straps
COMPACT_FLOORPLAN = compact/floorplan.tcl
COMPACT_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl \
    grade2/fences.tcl compact/floorplan.tcl compact/band_straps.tcl
COMPACT_FLOORPLAN_REPORT = @grep -E "^(outline|fence|band)" $(COMPACT_FLOW)/1_floorplan.log
COMPACT_CHECK_FLOORPLAN_LINES = ^(utilization|outline)

# first placement, spare cells and scan chains
COMPACT_SCAN = compact/scan_chains.tcl
COMPACT_SCAN_INPUTS = compact/scan_chains.tcl compact/spares.tcl flow/scan_stitch.tcl
COMPACT_SCAN_REPORT = @grep -E "^spare ring|^scan chain" $(COMPACT_FLOW)/2_1_scan.log; grep -c "^spare group" $(COMPACT_FLOW)/2_1_scan.log

COMPACT_GLOBAL = compact/global_place.tcl
COMPACT_PLACE = compact/detail_place.tcl
COMPACT_PLACE_INPUTS = flow/detail_place.tcl compact/detail_place.tcl
COMPACT_PLACE_REPORT = @grep -E "^(worst slack|tns|scan_en tree)" $(COMPACT_FLOW)/2_place.log

$(eval $(call variant_stages,compact,COMPACT))

# testbench of release 1.1, with the derivative's sign-off configuration
compact-bench: $(ECO1)/patched
	$(SIGNOFF_COMPACT) --only lock,design,bench --out build/signoff/compact_bench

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

# final layout
# The own checks, under build/compact/checks, check the floorplan at 68% before the scan chains of
# the final layout, judge the Vt mix without the spares, and end with the spare check and its
# failing case. The views are followed by the spare list.
define COMPACT_FLOORPLAN_CHECKS
$(call variant_floorplan_check,COMPACT,$(COMPACT_FLOW)/1_floorplan.def,$(COMPACT)/checks/check_floorplan.log)
@grep -E "^(utilization|check_floorplan)" $(COMPACT)/checks/check_floorplan.log
$(call variant_floorplan_check,COMPACT,$(COMPACT_FLOW)/6_final.def,$(COMPACT)/checks/check_final.log)
@grep -E "^(chain|scan_en|check_floorplan)" $(COMPACT)/checks/check_final.log
endef
COMPACT_OWN_CHECKS = scan-shift reset-x check-utilization check-skew report-leakage
define COMPACT_MORE_CHECKS
python3 scripts/band_density.py $(COMPACT_FLOW)/6_final.def
python3 scripts/check_vt.py --report $(COMPACT_FLOW)/6_final.def
python3 scripts/check_vt.py --exclude spare_ $(COMPACT_FLOW)/6_final.def
endef
COMPACT_CHECK_TARGETS = compact-spares compact-spares-case
COMPACT_VIEW_TARGETS = compact-spares

$(eval $(call variant_final,compact,COMPACT))

# static drop by band, from the sign-off's IR check of the derivative
compact-ir:
	python3 scripts/ir_by_band.py build/signoff/compact/ir $(COMPACT_FLOW)/6_final.def

# picture of the derivative's final layout, captioned with its run, as in
# make compact-picture RUN="compact derivative, run 016, commit abc1234"
compact-picture: $(COMPACT_FLOW)/6_final.odb
	$(PYTHON_EXE) doc/layout.py $(COMPACT_FLOW)/6_final.def doc/layout_compact.png "$(RUN)"
