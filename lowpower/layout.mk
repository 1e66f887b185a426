# layout of the low-power derivative, in the slot of release 1.5: its floorplan with the outline,
# grid and macro places of release 1.5, release 1.5's placement stages, and a tree step of its own
# for the gated SRAM clocks
LOWPOWER_SETTINGS = SETTINGS=lowpower/settings.tcl
LOWPOWER_COMMON = $(COMMON) taps12/settings.tcl lowpower/settings.tcl
LOWPOWER_NETLIST = $(LOWPOWER_SYNTH)/$(DESIGN).v

.PHONY: lowpower-slot lowpower-abstract lowpower-ir lowpower-units lowpower-congestion lowpower-scan-enable lowpower-spares lowpower-spares-case \
    lowpower-picture lowpower-macro-clocks lowpower-macro-clocks-case lowpower-power lowpower-clock-network

LOWPOWER_FLOORPLAN = lowpower/floorplan.tcl
LOWPOWER_FLOORPLAN_INPUTS = lowpower/floorplan.tcl taps12/spare_grid.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/power_grid.tcl grade2/fences.tcl compact/band_straps.tcl
LOWPOWER_FLOORPLAN_REPORT = @grep -E "^(outline|fence|band)" $(LOWPOWER_FLOW)/1_floorplan.log
LOWPOWER_CHECK_FLOORPLAN_LINES = ^(utilization|spares|outline)

# first placement, spare cells and scan chains, without release 1.5's region for the ring node: with
# a tree fitted to it the region still cost 8.1 uW of leakage after recovery, for no slack, since
# the ring ports have 5 ns budgets
LOWPOWER_SCAN = compact/scan_chains.tcl
LOWPOWER_SCAN_INPUTS = compact/scan_chains.tcl compact/spares.tcl flow/scan_stitch.tcl
LOWPOWER_SCAN_REPORT = @grep -E "^spare ring|^scan chain" $(LOWPOWER_FLOW)/2_1_scan.log; grep -c "^spare group" $(LOWPOWER_FLOW)/2_1_scan.log

LOWPOWER_GLOBAL = compact/global_place.tcl
LOWPOWER_PLACE = taps12/detail_place.tcl
LOWPOWER_PLACE_INPUTS = flow/detail_place.tcl taps12/detail_place.tcl
LOWPOWER_PLACE_REPORT = @grep -E "^(worst slack|tns|scan_en tree)" $(LOWPOWER_FLOW)/2_place.log

# the tree step of the gated SRAM clocks
LOWPOWER_CTS = lowpower/cts.tcl
LOWPOWER_CTS_INPUTS = lowpower/cts.tcl scripts/macro_clocks.tcl
LOWPOWER_CTS_REPORT = @grep -E "^(sram clock|macro clock|scene)" $(LOWPOWER_FLOW)/3_cts.log | tail -16

$(eval $(call variant_stages,lowpower,LOWPOWER))

# worst setup slack by unit and port path of the placed design, with the worst paths
lowpower-units: $(LOWPOWER_FLOW)/2_place.odb
	$(LOWPOWER_SETTINGS) DATABASE=$(LOWPOWER_FLOW)/2_place.odb PATHS=10 $(LAYOUT_CHECK) -log $(LOWPOWER_FLOW)/units_placed.log \
	    scripts/report_units.tcl > /dev/null
	@grep -E "^(unit|port|stage|path|  )" $(LOWPOWER_FLOW)/units_placed.log

# global-route demand by band and layer, from the guides of the design with its tree
lowpower-congestion: $(LOWPOWER_FLOW)/3_cts.odb
	$(LOWPOWER_SETTINGS) DATABASE=$(LOWPOWER_FLOW)/3_cts.odb GUIDES=$(LOWPOWER_FLOW)/congestion.guide \
	    $(LAYOUT_CHECK) -log $(LOWPOWER_FLOW)/congestion.log scripts/congestion_map.tcl > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(LOWPOWER_FLOW)/congestion.log
	python3 scripts/congestion_map.py $(LOWPOWER_FLOW)/congestion.guide $(LOWPOWER_FLOW)/3_cts.def

# slew of the scan_en tree at SS on the final layout, with the sign-off's extraction
LOWPOWER_SIGNOFF_OUT ?= build/signoff/lowpower
lowpower-scan-enable: $(LOWPOWER_FLOW)/6_final.odb
	$(LOWPOWER_SETTINGS) DATABASE=$(LOWPOWER_FLOW)/6_final.odb SPEF=$(LOWPOWER_SIGNOFF_OUT)/parasitics/SS.spef \
	    $(LAYOUT_CHECK) -log $(LOWPOWER_FLOW)/scan_enable.log scripts/report_scan_enable.tcl > /dev/null \
	    || { tail -5 $(LOWPOWER_FLOW)/scan_enable.log; exit 1; }
	@sort -k12 -n -r $(LOWPOWER_FLOW)/scan_enable.log | grep "^net" | head -3
	@grep "^scan_en tree" $(LOWPOWER_FLOW)/scan_enable.log

# static drop by band, from the sign-off's drop maps
lowpower-ir:
	python3 scripts/ir_by_band.py $(LOWPOWER_SIGNOFF_OUT)/ir $(LOWPOWER_FLOW)/6_final.def

# spare cells of the final layout, checked, and listed as a hand-off view
lowpower_check_spares = $(LOWPOWER_SETTINGS) DEF=$(1) SPARE_LIST=$(2) $(LAYOUT_CHECK) -log $(3) scripts/check_spares.tcl > /dev/null

lowpower-spares: $(LOWPOWER_FLOW)/6_final.odb
	@mkdir -p $(LOWPOWER)/checks $(LOWPOWER)/views
	$(call lowpower_check_spares,$(LOWPOWER_FLOW)/6_final.def,$(LOWPOWER)/views/$(DESIGN)_spares.txt,$(LOWPOWER)/checks/spares.log) \
	    || { sed -n '/^check_spares:/,$$p' $(LOWPOWER)/checks/spares.log; exit 1; }
	@sed -n '/^check_spares:/,$$p' $(LOWPOWER)/checks/spares.log

# a copy of the final layout with a group's XOR taken out of the spares, a NAND input untied, a
# spare flop's clock pin cut and a ring_clk spare flop taken away must fail on all four
lowpower-spares-case: $(LOWPOWER_FLOW)/6_final.odb
	@mkdir -p $(LOWPOWER)/checks
	sed -e 's/spare_g05_xor2/logic_g05_xor2/g' -e 's/ ( spare_g06_nand2_0 A )//' -e 's/ ( spare_g07_flop CLK )//' \
	    -e 's/spare_ring_flop_2/logic_ring_flop_2/g' $(LOWPOWER_FLOW)/6_final.def > $(LOWPOWER)/checks/spoiled_spares.def
	! $(call lowpower_check_spares,$(LOWPOWER)/checks/spoiled_spares.def,$(LOWPOWER)/checks/spoiled_spares.txt,$(LOWPOWER)/checks/spares_case.log)
	grep "spare_g05_xor2 is missing" $(LOWPOWER)/checks/spares_case.log
	grep "spare_g06_nand2_0/A is not tied by a spare tie cell" $(LOWPOWER)/checks/spares_case.log
	grep "spare_g07_flop is clocked from no port, not clk" $(LOWPOWER)/checks/spares_case.log
	grep "spare_ring_flop_2 is missing" $(LOWPOWER)/checks/spares_case.log

# the SRAM clocks' arrival against the registers that feed each SRAM, at SS and FF on the
# final layout's extraction: at most macro_clock_bound ps apart
lowpower_macro_clocks = $(LOWPOWER_SETTINGS) DEF=$(1) SPEF=$(2) CORNER=$(3) $(LAYOUT_CHECK) -log $(4) \
    scripts/check_macro_clocks.tcl > /dev/null

lowpower-macro-clocks: $(LOWPOWER_FLOW)/6_final.odb
	@mkdir -p $(LOWPOWER)/checks
	@status=0; for corner in SS FF; do \
	    $(call lowpower_macro_clocks,$(LOWPOWER_FLOW)/6_final.def,$(LOWPOWER_FLOW)/6_final.spef,$$corner,$(LOWPOWER)/checks/macro_clocks_$$corner.log) \
	        || status=1; \
	    sed -n '/^check_macro_clocks:/,$$p' $(LOWPOWER)/checks/macro_clocks_$$corner.log; \
	done; exit $$status

# the same on the placed design, whose ideal clocks put every SRAM clock at the registers' own
# arrival, must fail, since it has no tree to judge
lowpower-macro-clocks-case: $(LOWPOWER_FLOW)/2_place.odb
	@mkdir -p $(LOWPOWER)/checks
	! $(call lowpower_macro_clocks,$(LOWPOWER_FLOW)/2_place.def,,SS,$(LOWPOWER)/checks/macro_clocks_case.log)
	grep "clk has no clock tree" $(LOWPOWER)/checks/macro_clocks_case.log

# final layout
# The own checks, under build/lowpower/checks, are those of release 1.5 with the SRAM clocks'
# arrival added.
define LOWPOWER_FLOORPLAN_CHECKS
$(call variant_floorplan_check,LOWPOWER,$(LOWPOWER_FLOW)/1_floorplan.def,$(LOWPOWER)/checks/check_floorplan.log)
@grep -E "^(utilization|spares|check_floorplan)" $(LOWPOWER)/checks/check_floorplan.log
$(call variant_floorplan_check,LOWPOWER,$(LOWPOWER_FLOW)/6_final.def,$(LOWPOWER)/checks/check_final.log)
@grep -E "^(chain|scan_en|check_floorplan)" $(LOWPOWER)/checks/check_final.log
endef
LOWPOWER_OWN_CHECKS = scan-shift reset-x check-utilization check-skew report-leakage
define LOWPOWER_MORE_CHECKS
python3 scripts/band_density.py $(LOWPOWER_FLOW)/6_final.def
python3 scripts/check_vt.py --report $(LOWPOWER_FLOW)/6_final.def
python3 scripts/check_vt.py --exclude spare_ $(LOWPOWER_FLOW)/6_final.def
endef
LOWPOWER_CHECK_TARGETS = lowpower-spares lowpower-spares-case lowpower-macro-clocks lowpower-macro-clocks-case
LOWPOWER_VIEW_TARGETS = lowpower-spares
LOWPOWER_MORE_VIEWS = $(MAKE) --no-print-directory lowpower-abstract lowpower-measure

# the abstract's pins and size against release 1.5's, whose views the other stream of make signoff
# writes after its sign-off (SLOT_WAIT)
lowpower-abstract:
	@if [ -n "$(SLOT_WAIT)" ]; then \
	    for minute in $$(seq 60); do \
	        [ -f build/signoff/taps12.done ] && break; \
	        ls build/signoff/*.failed > /dev/null 2>&1 && { echo "lowpower-abstract: a level of the other stream failed"; exit 1; }; \
	        sleep 60; \
	    done; \
	fi
	python3 scripts/compare_lef_pins.py $(TAPS12)/views/$(DESIGN).lef $(LOWPOWER)/views/$(DESIGN).lef
	grep -m 1 "^ *SIZE " $(TAPS12)/views/$(DESIGN).lef > $(LOWPOWER)/views/checks/size_release15.txt
	grep -m 1 "^ *SIZE " $(LOWPOWER)/views/$(DESIGN).lef > $(LOWPOWER)/views/checks/size.txt
	cmp $(LOWPOWER)/views/checks/size_release15.txt $(LOWPOWER)/views/checks/size.txt
	@cat $(LOWPOWER)/views/checks/size.txt

# The sign-off compares the pins and outline with the 12-tap derivative's final layout. In make
# signoff that layout is built in the other stream (SLOT_WAIT), so the sign-off waits until that
# level has reached its own sign-off, or has failed.
LOWPOWER_SIGNOFF_NEEDS = lowpower-slot
lowpower-slot: lowpower-checks
	@if [ -n "$(SLOT_WAIT)" ]; then \
	    for minute in $$(seq 150); do \
	        [ -f $(TAPS12)/signoff.started ] && break; \
	        ls build/signoff/*.failed > /dev/null 2>&1 && { echo "lowpower-slot: a level of the other stream failed"; exit 1; }; \
	        sleep 60; \
	    done; \
	    [ -f $(TAPS12)/signoff.started ] || { echo "lowpower-slot: the 12-tap derivative's layout did not come"; exit 1; }; \
	fi
	@test -f $(TAPS12_FLOW)/6_final.def || { echo "lowpower-slot: $(TAPS12_FLOW)/6_final.def is missing"; exit 1; }

$(eval $(call variant_final,lowpower,LOWPOWER))

# picture of the release's final layout, captioned with its run, as in
# make lowpower-picture RUN="release 1.6, run NNN, commit HASH"
lowpower-picture: $(LOWPOWER_FLOW)/6_final.odb
	$(PYTHON_EXE) doc/layout.py $(LOWPOWER_FLOW)/6_final.def doc/layout_lowpower.png "$(RUN)"
