# layout of the 12-tap derivative, from its own synthesis, in the stages of the compact derivative
TAPS12_SETTINGS = SETTINGS=taps12/settings.tcl
TAPS12_COMMON = $(COMMON) taps12/settings.tcl
TAPS12_NETLIST = $(TAPS12_SYNTH)/$(DESIGN).v

.PHONY: taps12-check-floorplan-case taps12-units taps12-congestion taps12-scan-enable taps12-spares taps12-spares-case \
    taps12-picture

# floorplan at 54% with the spares, five equal SRAMs, the stage fences, the band blockage and the
# band straps
TAPS12_FLOORPLAN = taps12/floorplan.tcl
TAPS12_FLOORPLAN_INPUTS = taps12/floorplan.tcl taps12/spare_grid.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/power_grid.tcl grade2/fences.tcl compact/band_straps.tcl
TAPS12_FLOORPLAN_REPORT = @grep -E "^(outline|fence|band)" $(TAPS12_FLOW)/1_floorplan.log
TAPS12_CHECK_FLOORPLAN_LINES = ^(utilization|spares|outline)

# first placement with the ring node in its region by the ring pins, spare cells and scan chains,
# then placement as in the compact derivative, with the scan_en tree sized for slew at SS
TAPS12_SCAN = taps12/scan_chains.tcl
TAPS12_SCAN_INPUTS = taps12/scan_chains.tcl taps12/ring_region.tcl compact/spares.tcl flow/scan_stitch.tcl
TAPS12_SCAN_REPORT = @grep -E "^region|^spare ring|^scan chain" $(TAPS12_FLOW)/2_1_scan.log; grep -c "^spare group" $(TAPS12_FLOW)/2_1_scan.log

TAPS12_GLOBAL = compact/global_place.tcl
TAPS12_PLACE = taps12/detail_place.tcl
TAPS12_PLACE_INPUTS = flow/detail_place.tcl taps12/detail_place.tcl
TAPS12_PLACE_REPORT = @grep -E "^(worst slack|tns|scan_en tree)" $(TAPS12_FLOW)/2_place.log

$(eval $(call variant_stages,taps12,TAPS12))

# the same check on the floorplan with the histogram's first pin moved to the south edge and the
# template store turned to face bank 3 must fail on both
taps12-check-floorplan-case: $(TAPS12_FLOW)/1_floorplan.odb
	sed -e '/^    - hist_tdata\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 0 ) N/' \
	    -e '/^    - u_sequencer\.wide\.u_template\.u_ram /s/ FN ;/ N ;/' $(TAPS12_FLOW)/1_floorplan.def \
	    > $(TAPS12_FLOW)/spoiled_floorplan.def
	! $(TAPS12_SETTINGS) DEF=$(TAPS12_FLOW)/spoiled_floorplan.def $(LAYOUT_CHECK) -log $(TAPS12_FLOW)/check_floorplan_case.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep "hist_tdata\[0\] is on the south side, not north" $(TAPS12_FLOW)/check_floorplan_case.log
	grep "u_sequencer.wide.u_template.u_ram faces its pins into 2.00 um" $(TAPS12_FLOW)/check_floorplan_case.log

# worst setup slack by unit and port path of the placed design, with the worst paths
taps12-units: $(TAPS12_FLOW)/2_place.odb
	$(TAPS12_SETTINGS) DATABASE=$(TAPS12_FLOW)/2_place.odb PATHS=10 $(LAYOUT_CHECK) -log $(TAPS12_FLOW)/units_placed.log \
	    scripts/report_units.tcl > /dev/null
	@grep -E "^(unit|port|stage|path|  )" $(TAPS12_FLOW)/units_placed.log

# global-route demand by band and layer, from the guides of the design with its tree, beside the
# router's own usage and overflow by layer
taps12-congestion: $(TAPS12_FLOW)/3_cts.odb
	$(TAPS12_SETTINGS) DATABASE=$(TAPS12_FLOW)/3_cts.odb GUIDES=$(TAPS12_FLOW)/congestion.guide \
	    $(LAYOUT_CHECK) -log $(TAPS12_FLOW)/congestion.log scripts/congestion_map.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(TAPS12_FLOW)/congestion.log
	python3 scripts/congestion_map.py $(TAPS12_FLOW)/congestion.guide $(TAPS12_FLOW)/3_cts.def

# slew of the scan_en tree at SS on the final layout, with the sign-off's extraction and the case
# analysis on scan_en lifted, net by net
taps12-scan-enable: $(TAPS12_FLOW)/6_final.odb
	$(TAPS12_SETTINGS) DATABASE=$(TAPS12_FLOW)/6_final.odb SPEF=$(TAPS12_SIGNOFF_OUT)/parasitics/SS.spef \
	    $(LAYOUT_CHECK) -log $(TAPS12_FLOW)/scan_enable.log scripts/report_scan_enable.tcl > /dev/null \
	    || { tail -5 $(TAPS12_FLOW)/scan_enable.log; exit 1; }
	@sort -k12 -n -r $(TAPS12_FLOW)/scan_enable.log | grep "^net" | head -3
	@grep "^scan_en tree" $(TAPS12_FLOW)/scan_enable.log

# spare cells of the final layout, checked, and listed as a hand-off view; the group count is
# that of the grid on this core
taps12_check_spares = $(TAPS12_SETTINGS) DEF=$(1) SPARE_LIST=$(2) $(LAYOUT_CHECK) -log $(3) scripts/check_spares.tcl > /dev/null

taps12-spares: $(TAPS12_FLOW)/6_final.odb
	@mkdir -p $(TAPS12)/checks $(TAPS12)/views
	$(call taps12_check_spares,$(TAPS12_FLOW)/6_final.def,$(TAPS12)/views/$(DESIGN)_spares.txt,$(TAPS12)/checks/spares.log) \
	    || { sed -n '/^check_spares:/,$$p' $(TAPS12)/checks/spares.log; exit 1; }
	@sed -n '/^check_spares:/,$$p' $(TAPS12)/checks/spares.log

# a copy of the final layout with a group's XOR taken out of the spares, a NAND input untied, a
# spare flop's clock pin cut and a ring_clk spare flop taken away must fail on all four
taps12-spares-case: $(TAPS12_FLOW)/6_final.odb
	@mkdir -p $(TAPS12)/checks
	sed -e 's/spare_g05_xor2/logic_g05_xor2/g' -e 's/ ( spare_g06_nand2_0 A )//' -e 's/ ( spare_g07_flop CLK )//' \
	    -e 's/spare_ring_flop_2/logic_ring_flop_2/g' $(TAPS12_FLOW)/6_final.def > $(TAPS12)/checks/spoiled_spares.def
	! $(call taps12_check_spares,$(TAPS12)/checks/spoiled_spares.def,$(TAPS12)/checks/spoiled_spares.txt,$(TAPS12)/checks/spares_case.log)
	grep "spare_g05_xor2 is missing" $(TAPS12)/checks/spares_case.log
	grep "spare_g06_nand2_0/A is not tied by a spare tie cell" $(TAPS12)/checks/spares_case.log
	grep "spare_g07_flop is clocked from no port, not clk" $(TAPS12)/checks/spares_case.log
	grep "spare_ring_flop_2 is missing" $(TAPS12)/checks/spares_case.log

# final layout
# The own checks, under build/taps12/checks, check the floorplan at 54% with the spares before the
# scan chains of the final layout, judge the Vt mix without the spares, and end with the spare
# check and its failing case. The views are followed by the spare list.
define TAPS12_FLOORPLAN_CHECKS
$(call variant_floorplan_check,TAPS12,$(TAPS12_FLOW)/1_floorplan.def,$(TAPS12)/checks/check_floorplan.log)
@grep -E "^(utilization|spares|check_floorplan)" $(TAPS12)/checks/check_floorplan.log
$(call variant_floorplan_check,TAPS12,$(TAPS12_FLOW)/6_final.def,$(TAPS12)/checks/check_final.log)
@grep -E "^(chain|scan_en|check_floorplan)" $(TAPS12)/checks/check_final.log
endef
TAPS12_OWN_CHECKS = scan-shift reset-x check-utilization check-skew report-leakage
define TAPS12_MORE_CHECKS
python3 scripts/band_density.py $(TAPS12_FLOW)/6_final.def
python3 scripts/check_vt.py --report $(TAPS12_FLOW)/6_final.def
python3 scripts/check_vt.py --exclude spare_ $(TAPS12_FLOW)/6_final.def
endef
TAPS12_CHECK_TARGETS = taps12-spares taps12-spares-case
TAPS12_VIEW_TARGETS = taps12-spares

$(eval $(call variant_final,taps12,TAPS12))

# picture of the derivative's final layout, captioned with its run, as in
# make taps12-picture RUN="12-tap derivative, run NNN, commit HASH"
taps12-picture: $(TAPS12_FLOW)/6_final.odb
	$(PYTHON_EXE) doc/layout.py $(TAPS12_FLOW)/6_final.def doc/layout_taps12.png "$(RUN)"
