CHECKS = build/checks
NETLIST ?= build/flow/2_place.v
CHECK_DEF ?= build/flow/2_place.def
SKEW_DEF ?= build/flow/3_cts.def
SKEW_SPEF ?=

.PHONY: scan-shift scan-shift-case reset-x reset-x-case check-utilization check-utilization-case \
    check-vt check-vt-case report-vt check-skew check-skew-case report-leakage report-leakage-case \
    prove-peak-mutant prove-peak-mutant-case spares-taken-case

# cell models
# The platform models only the RVT cells, so the LVT and SLVT cells get renamed copies.
CELL_MODELS = $(foreach flavour,R L SL,$(CHECKS)/cells/asap7_$(flavour).v)
MACRO_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v

$(CELL_MODELS) &: scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM)/verilog/stdcell $(CHECKS)/cells

# scan shift through every chain
SCAN_SHIFT = $(CHECKS)/scan_shift

scan-shift: $(CELL_MODELS) $(NETLIST)
	@mkdir -p $(SCAN_SHIFT)
	python3 scripts/scan_chains.py $(NETLIST) --report $(SCAN_SHIFT)/chains.txt \
	    --package $(SCAN_SHIFT)/scan_chains.sv
	timeout 1200 $(SIMULATE_NETLIST) scan_shift_tb $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) \
	    $(SCAN_SHIFT)/scan_chains.sv tb/scan_shift_tb.sv > $(SCAN_SHIFT)/run.log 2>&1 \
	    || { tail -20 $(SCAN_SHIFT)/run.log; exit 1; }
	@grep -E "^chain [0-9]+:" $(SCAN_SHIFT)/run.log
	@grep "^scan shift: all 9 chains pass" $(SCAN_SHIFT)/run.log

# chain 3 of this netlist runs through a clock gate whose test enable is tied low
scan-shift-case:
	! $(MAKE) --no-print-directory scan-shift NETLIST=tests/cases/bad_scan.v SCAN_SHIFT=$(CHECKS)/scan_shift_case
	grep "^chain 3: .* 64 wrong" $(CHECKS)/scan_shift_case/run.log

# outputs known after reset, on the synthesized and the placed netlist
RESET_X = $(CHECKS)/reset_x
RESET_NETLISTS ?= build/synth/vanderhoof_hpu.v $(NETLIST)

reset-x: $(CELL_MODELS) $(RESET_NETLISTS)
	@mkdir -p $(RESET_X)
	@status=0; for netlist in $(RESET_NETLISTS); do \
	    log=$(RESET_X)/$$(basename $$netlist .v).log; \
	    echo "reset x on $$netlist"; \
	    timeout 600 $(SIMULATE_NETLIST) reset_x_tb $(CELL_MODELS) $(MACRO_MODELS) $$netlist \
	        tb/reset_x_tb.sv > $$log 2>&1 && grep -q "^reset x: pass" $$log || status=1; \
	    grep -E "unknown|hist_tready|in reset|^reset x" $$log | grep -v "^ERROR" | sed 's/^ */  /'; \
	done; exit $$status

# echo_tvalid of this netlist comes from a register without reset
reset-x-case:
	! $(MAKE) --no-print-directory reset-x RESET_NETLISTS=tests/cases/bad_reset.v RESET_X=$(CHECKS)/reset_x_case
	grep "echo_tvalid is unknown" $(CHECKS)/reset_x_case/bad_reset.log

# utilization
check-utilization:
	@mkdir -p $(CHECKS)
	DEF=$(CHECK_DEF) $(LAYOUT_CHECK) -log $(CHECKS)/utilization.log scripts/check_utilization.tcl > /dev/null \
	    || { tail -6 $(CHECKS)/utilization.log; exit 1; }
	@sed -n '/^check_utilization/,$$p' $(CHECKS)/utilization.log

# a floorplan whose cells fill a hundredth of the core
check-utilization-case:
	! $(MAKE) --no-print-directory check-utilization CHECK_DEF=tests/cases/bad_cells.def
	grep "on the floorplan, not" $(CHECKS)/utilization.log

# threshold voltage shares, judged at the end and only reported before leakage recovery
check-vt:
	python3 scripts/check_vt.py $(CHECK_DEF)

report-vt:
	python3 scripts/check_vt.py --report $(CHECK_DEF)

# three SLVT cells of five
check-vt-case:
	! python3 scripts/check_vt.py tests/cases/bad_cells.def

# clock latency and skew at the slow and fast corners
# A routed layout is timed on the extraction given in SKEW_SPEF, which serves both corners. Without
# one the wires are estimated from placement.
check-skew: $(SKEW_DEF)
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do \
	    log=$(CHECKS)/skew_$$corner.log; \
	    DEF=$(SKEW_DEF) SPEF=$(SKEW_SPEF) CORNER=$$corner $(LAYOUT_CHECK) -log $$log scripts/check_skew.tcl \
	        > /dev/null || status=1; \
	    sed -n '/^check_skew: /,$$p' $$log; \
	done; exit $$status

# the placed design has ideal clocks and no tree, and the second run names a SPEF that is absent
check-skew-case:
	! $(MAKE) --no-print-directory check-skew SKEW_DEF=build/flow/2_place.def
	grep "clk has no clock tree" $(CHECKS)/skew_SS.log
	! $(MAKE) --no-print-directory check-skew SKEW_DEF=build/flow/2_place.def SKEW_SPEF=tests/cases/absent.spef
	grep "SPEF tests/cases/absent.spef not found" $(CHECKS)/skew_SS.log

# leakage at TT with the Vt shares, before and after leakage recovery where both are given
LEAKAGE_DEFS ?= $(CHECK_DEF)

report-leakage: $(LEAKAGE_DEFS)
	@mkdir -p $(CHECKS)
	@for def in $(LEAKAGE_DEFS); do \
	    log=$(CHECKS)/leakage_$$(basename $$def .def).log; \
	    DEF=$$def $(LAYOUT_CHECK) -log $$log scripts/report_leakage.tcl > /dev/null \
	        || { tail -3 $$log; exit 1; }; \
	    sed -n '/^report_leakage:/,$$p' $$log; \
	done

# rows and no cells
report-leakage-case:
	! $(MAKE) --no-print-directory report-leakage CHECK_DEF=tests/cases/no_cells.def
	grep "no standard cells" $(CHECKS)/leakage_no_cells.log

# spare cells taken by a metal-only fix
# A copy of SPARE_DEF has the A input of each spare in CUT_SPARES untied, and the spare check of
# the compact derivative reads it with the taken list TAKEN_SPARES. The check must fail on each cut
# spare that is off the list, on none that is on it, and list those with their function. The list
# written here takes spare_g05_nand2_0.
SPARE_DEF ?= build/compact/flow/6_final.def
CUT_SPARES ?= spare_g05_nand2_0 spare_g06_nor2_0
SPARES_CASE = $(CHECKS)/spares_taken
TAKEN_SPARES ?= $(SPARES_CASE)/taken.txt

$(SPARES_CASE)/taken.txt: FORCE
	@mkdir -p $(@D)
	printf '%s\n' '# spare function' 'spare_g05_nand2_0 NAND of the failing case' > $@

spares-taken-case: $(SPARE_DEF) $(TAKEN_SPARES)
	@mkdir -p $(SPARES_CASE)
	@for spare in $(CUT_SPARES); do \
	    grep -q " ( $$spare A )" $(SPARE_DEF) || { echo "$$spare/A is on no net of $(SPARE_DEF)"; exit 1; }; \
	done
	sed $(foreach spare,$(CUT_SPARES),-e 's/ ( $(spare) A )//') $(SPARE_DEF) > $(SPARES_CASE)/cut_spares.def
	! SPARES_TAKEN=$(TAKEN_SPARES) \
	    $(call check_spares,$(SPARES_CASE)/cut_spares.def,$(SPARES_CASE)/spares.txt,$(SPARES_CASE)/check.log)
	@sed -n '/^check_spares:/,$$p' $(SPARES_CASE)/check.log
	@for spare in $(CUT_SPARES); do \
	    if grep -q "^\s*$$spare\b" $(TAKEN_SPARES); then \
	        sed -n '/^check_spares: [0-9]* faults/,$$p' $(SPARES_CASE)/check.log | grep "$$spare\b" && exit 1; \
	        grep "^$$spare .* taken: " $(SPARES_CASE)/spares.txt || exit 1; \
	    else \
	        grep "$$spare/A is not tied by a spare tie cell" $(SPARES_CASE)/check.log || exit 1; \
	    fi; \
	done

# The mutant of hpu_peak that loads the zone on filt_first alone, without filt_valid, changes no
# output, because the filter's filt_first implies its filt_valid in every state after a reset. The
# equivalence checker left the whole design undecided, so the invariant is proved on the filter
# by k-induction.
FORMAL = build/formal

prove-peak-mutant:
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/filter_first tests/formal/filter_first.sby > $(FORMAL)/filter_first.log 2>&1 \
	    || { tail -5 $(FORMAL)/filter_first.log; exit 1; }
	@grep "successful proof by k-induction" $(FORMAL)/filter_first.log

# a filter whose first tag ignores corr_valid breaks the invariant
prove-peak-mutant-case:
	@mkdir -p $(FORMAL)/case/rtl
	sed 's/corr_valid && corr_first}/corr_first}/' rtl/hpu_filter.v > $(FORMAL)/case/rtl/hpu_filter.v
	! cmp -s rtl/hpu_filter.v $(FORMAL)/case/rtl/hpu_filter.v
	sed 's|^rtl/hpu_filter.v|$(FORMAL)/case/rtl/hpu_filter.v|' tests/formal/filter_first.sby > $(FORMAL)/case/filter_first.sby
	! sby -f -d $(FORMAL)/case/run $(FORMAL)/case/filter_first.sby > $(FORMAL)/case/run.log 2>&1
	grep "failed assertion filter_first_check" $(FORMAL)/case/run.log
