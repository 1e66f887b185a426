# release 1.7: the crossing repair, as a metal-only ECO on the final layout of release 1.6, the
# low-power derivative, with its spare cells
ECO3 = build/eco3
ECO3_STAMPS = $(ECO3)/stamps
ECO3_SYNTH = $(ECO3)/synth
ECO3_FLOW = $(ECO3)/flow
ECO3_PATCHES = $(LOWPOWER_PATCHES) $(wildcard eco3/rtl.patch eco3/bench.patch)
ECO3_START = $(LOWPOWER_FLOW)/6_final

.PHONY: eco3-source eco3-synth eco3-bench eco3-patch eco3-route eco3-finish eco3-spares eco3-spares-case \
    eco3-macro-clocks eco3-slot eco3-picture eco3-ci eco3-before eco3-measure eco3-paths

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/eco3 and take the
# patches of releases 1.1, 1.4, 1.5 and 1.6, then those of the repair; the vectors are generated
# again from the patched model.
ECO3_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO3_PATCHES)

$(ECO3_STAMPS)/source: FORCE
	$(call stamp,$(ECO3_INPUTS),$(ECO3_PATCHES))

$(ECO3)/patched: $(ECO3_STAMPS)/source $(TAPS12)/patched
	rm -rf $(ECO3)/rtl $(ECO3)/tb $(ECO3)/model $(ECO3)/tests $@
	cp -r rtl tb model tests $(ECO3)/
	@for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3) < $$patch || exit 1; done
	cd $(ECO3) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

eco3-source: $(ECO3)/patched

# synthesis of the patched RTL with release 1.6's settings
ECO3_RTL = $$(ls $(ECO3)/rtl/*.v | sort)

$(ECO3_STAMPS)/synth: $(ECO3)/patched FORCE
	$(call stamp,$(ECO3_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(ECO3_SYNTH)/$(DESIGN).v: $(ECO3_STAMPS)/synth
	@mkdir -p $(ECO3_SYNTH)
	$(SYNTHESIS) $(ECO3_SYNTH) $(ECO3_RTL) > $(ECO3_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO3_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO3_SYNTH)/synth.log)

eco3-synth: $(ECO3_SYNTH)/$(DESIGN).v

# testbench of the patched RTL, with coverage and mutants
SIGNOFF_ECO3 = signoff run signoff/$(DESIGN)_eco3.toml

eco3-bench: $(ECO3)/patched
	$(SIGNOFF_ECO3) --only lock,design,bench,coverage,mutants --out build/signoff/eco3_bench

# test core_reset on release 1.6's RTL must fail: the template of case 1 is lost, and STATUS bits 1
# and 0 read set again after reading clear. On release 1.7's logic, the repaired RTL without the
# take under the kept acknowledge, it must fail on the time to hist_tready after a core reset
# just after a configuration transfer. The runs go on past the twentieth fault, so that they also
# measure the resets.
ECO3_BEFORE = $(ECO3)/before
ECO3_RELEASE17_EDIT = s/(!cross_config_ack || cross_copy_request)/!cross_config_ack/
eco3-before: $(ECO3)/patched $(LOWPOWER)/patched
	@rm -rf $(ECO3_BEFORE)
	@mkdir -p $(ECO3_BEFORE)/rtl $(ECO3_BEFORE)/release17
	cp $(LOWPOWER)/rtl/*.v $(ECO3_BEFORE)/rtl/
	! $(call eco3_simulate,$(ECO3_BEFORE)/rtl,core_reset +fail_limit=100000,$(ECO3_BEFORE)/run.log)
	grep -m 1 "BENCH FAIL at .* row .* echo 0" $(ECO3_BEFORE)/run.log | cut -c 1-150
	grep -m 1 "STATUS bit 1 reads set" $(ECO3_BEFORE)/run.log
	grep -m 1 "STATUS bit 0 reads set" $(ECO3_BEFORE)/run.log
	grep "core resets measured" $(ECO3_BEFORE)/run.log
	@for kind in "row .* echo" "STATUS bit 1" "STATUS bit 0"; do \
	    echo "eco3-before: $$(grep -c "BENCH FAIL at .*$$kind" $(ECO3_BEFORE)/run.log) faults on release 1.6: $$kind"; \
	done
	cp $(ECO3)/rtl/*.v $(ECO3_BEFORE)/release17/
	sed -e '$(ECO3_RELEASE17_EDIT)' $(ECO3)/rtl/hpu_ring_core.v > $(ECO3_BEFORE)/release17/hpu_ring_core.v
	! cmp -s $(ECO3)/rtl/hpu_ring_core.v $(ECO3_BEFORE)/release17/hpu_ring_core.v
	! $(call eco3_simulate,$(ECO3_BEFORE)/release17,core_reset +fail_limit=100000,$(ECO3_BEFORE)/release17.log)
	grep -m 1 "hist_tready rises at" $(ECO3_BEFORE)/release17.log
	grep "core resets measured" $(ECO3_BEFORE)/release17.log
	@echo "eco3-before: $$(grep -c "BENCH FAIL at .*hist_tready rises at" $(ECO3_BEFORE)/release17.log) faults on release 1.7: hist_tready"; \
	echo "eco3-before: $$(grep "BENCH FAIL at " $(ECO3_BEFORE)/release17.log | grep -vc "hist_tready rises at") other faults on release 1.7"

# the measurement of core resets (test crossing_sweep, outside the sign-off's twelve runs) on the
# repaired RTL and on release 1.6's, which fails bit 0's rule. On the repaired RTL it fails the
# 35-edge bound on hist_tready in the resets during which, or within four clk cycles after whose
# release, the ring node ends a transfer that the core took before the reset, a listed miss, and
# must fail no other check.
ECO3_MEASURE = $(ECO3)/measure
eco3-measure: $(ECO3)/patched $(LOWPOWER)/patched
	@rm -rf $(ECO3_MEASURE)
	@mkdir -p $(ECO3_MEASURE)/release16
	cp $(LOWPOWER)/rtl/*.v $(ECO3_MEASURE)/release16/
	! $(call eco3_simulate,$(ECO3)/rtl,crossing_sweep +fail_limit=100000,$(ECO3_MEASURE)/repaired.log)
	grep -q "^BENCH FAIL [0-9]* errors" $(ECO3_MEASURE)/repaired.log
	@others=$$(grep "BENCH FAIL at " $(ECO3_MEASURE)/repaired.log | grep -vc "hist_tready rises at"); \
	test $$others -eq 0 || { grep "BENCH FAIL at " $(ECO3_MEASURE)/repaired.log | grep -v "hist_tready rises at" | head -5; exit 1; }; \
	echo "eco3-measure: $$(grep -c "BENCH FAIL at .*hist_tready rises at" $(ECO3_MEASURE)/repaired.log) core resets miss the bound on hist_tready on the repaired RTL (listed miss), no other fault"
	@grep "BENCH FAIL at .*hist_tready rises at" $(ECO3_MEASURE)/repaired.log \
	    | sed 's/.*rises at clk edge \([0-9]*\) .* of \([0-9]*\) clk edges.*/\1 \2/' > $(ECO3_MEASURE)/missed.txt
	@echo "eco3-measure: those rise at clk edge $$(cut -d ' ' -f 1 $(ECO3_MEASURE)/missed.txt | sort -n | head -1)" \
	    "to $$(cut -d ' ' -f 1 $(ECO3_MEASURE)/missed.txt | sort -n | tail -1), after resets of" \
	    "$$(cut -d ' ' -f 2 $(ECO3_MEASURE)/missed.txt | sort -nu | tr '\n' ' ')clk edges"
	! $(call eco3_simulate,$(ECO3_MEASURE)/release16,crossing_sweep +fail_limit=100000,$(ECO3_MEASURE)/release16.log)
	@for side in repaired release16; do \
	    test $$(grep -c "core resets measured" $(ECO3_MEASURE)/$$side.log) -eq 2 || { echo "eco3-measure: $$side measured no resets"; exit 1; }; \
	    grep "core resets measured" $(ECO3_MEASURE)/$$side.log | sed "s/^crossing_sweep/$$side/"; \
	done

include eco3/mutants.mk

# eco3_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of the ECO, with its log beside its database
ECO3_SETTINGS = SETTINGS=lowpower/settings.tcl
eco3_stage = @mkdir -p $(ECO3_FLOW); $(ECO3_SETTINGS) RESULTS=$(ECO3_FLOW) $(3) $(LAYOUT) $(ECO3_FLOW)/$(1).log $(2) \
    > /dev/null || { tail -20 $(ECO3_FLOW)/$(1).log; exit 1; }

# patch
# The patch description gives the new logic by function and the pins that move onto it. Its
# check simulates the released netlist with the patch against the new synthesis on random
# patterns, refuses a touched net with wiring on a held layer, and maps each function onto the
# nearest free spare.
ECO3_PATCH = $(ECO3)/patch
ECO3_CELL_LIBERTY = $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(LIBERTY))

$(ECO3_STAMPS)/patch: $(ECO3_SYNTH)/$(DESIGN).v $(ECO3_START).odb FORCE
	$(call stamp,$(ECO3_SYNTH)/$(DESIGN).v $(ECO3_START).v $(ECO3_START).def $(ECO3_START).odb eco3/patch.txt \
	    eco2/derive.py eco2/netsim.py eco3/patch.tcl $(LOWPOWER_COMMON),$(LAYOUT) $(ECO3_HELD_LAYERS))

$(ECO3_FLOW)/1_patch.odb: $(ECO3_STAMPS)/patch
	@mkdir -p $(ECO3_PATCH)
	python3 eco2/derive.py $(ECO3_START).v $(ECO3_SYNTH)/$(DESIGN).v $(ECO3_START).def eco3/patch.txt \
	    --liberty $(ECO3_CELL_LIBERTY) --spares $(ECO3_PATCH)/spares.txt --taken $(ECO3_PATCH)/taken.txt \
	    --held $(ECO3_HELD_LAYERS) > $(ECO3_PATCH)/derive.log || { tail -20 $(ECO3_PATCH)/derive.log; exit 1; }
	@grep -E "^(simulation|derive|patch|spare)" $(ECO3_PATCH)/derive.log
	$(call eco3_stage,1_patch,eco3/patch.tcl,START=$(ECO3_START) SPARES=$(ECO3_PATCH)/spares.txt)
	@grep "^patch:" $(ECO3_FLOW)/1_patch.log

eco3-patch: $(ECO3_FLOW)/1_patch.odb

# route of the patch's nets with every other net held, spliced into the patched DEF and checked
# by the router's rules; a neighbour in a violation is routed again with the patch, or the place
# is blocked where the neighbour must stay, for four rounds at most
ECO3_HELD = M6
ECO3_HELD_LAYERS = M6 M7 M8 M9
ECO3_LAYERS = M2-M5

$(ECO3_STAMPS)/route: $(ECO3_FLOW)/1_patch.odb FORCE
	$(call stamp,$(ECO3_FLOW)/1_patch.def $(ECO3_FLOW)/1_patch_nets.txt eco2/route.tcl eco2/splice.py \
	    eco2/check_route.tcl eco2/route_nets.py $(LOWPOWER_COMMON),$(LAYOUT) $(ECO3_HELD) $(ECO3_LAYERS))

$(ECO3_FLOW)/2_route.def: $(ECO3_STAMPS)/route
	cp $(ECO3_FLOW)/1_patch_nets.txt $(ECO3_FLOW)/2_route_nets.txt
	rm -f $(ECO3_FLOW)/2_route_blockages.txt
	@for round in 1 2 3 4; do \
	    $(ECO3_SETTINGS) RESULTS=$(ECO3_FLOW) NETS=$(ECO3_FLOW)/2_route_nets.txt BLOCKAGES=$(ECO3_FLOW)/2_route_blockages.txt HELD_FROM=$(ECO3_HELD) \
	        PATCH_LAYERS=$(ECO3_LAYERS) $(LAYOUT) $(ECO3_FLOW)/2_route.log eco2/route.tcl > /dev/null \
	        || { tail -20 $(ECO3_FLOW)/2_route.log; exit 1; }; \
	    python3 eco2/splice.py $(ECO3_FLOW)/1_patch.def $(ECO3_FLOW)/2_route_scratch.def \
	        $(ECO3_FLOW)/2_route_nets.txt $@.new || exit 1; \
	    $(ECO3_SETTINGS) DEF=$@.new REPORT=$(ECO3_FLOW)/2_route_check.rpt $(LAYOUT) $(ECO3_FLOW)/2_route_check.log \
	        eco2/check_route.tcl > /dev/null || { tail -20 $(ECO3_FLOW)/2_route_check.log; exit 1; }; \
	    python3 eco2/route_nets.py $(ECO3_FLOW)/2_route_check.rpt $(ECO3_FLOW)/2_route_nets.txt \
	        $(ECO3_FLOW)/2_route_blockages.txt $(ECO3_FLOW)/1_patch.def --held $(ECO3_HELD_LAYERS); status=$$?; \
	    [ $$status -eq 0 ] && { mv $@.new $@; wc -l < $(ECO3_FLOW)/2_route_nets.txt | sed 's/^/route: nets routed: /'; exit 0; }; \
	    [ $$status -eq 3 ] || exit 1; \
	done; exit 1

eco3-route: $(ECO3_FLOW)/2_route.def

# the spliced layout read back as the final database, with its netlist and extraction
$(ECO3_STAMPS)/finish: $(ECO3_FLOW)/2_route.def FORCE
	$(call stamp,$(ECO3_FLOW)/2_route.def eco2/finish.tcl $(LOWPOWER_COMMON) $(LATE),$(LAYOUT))

$(ECO3_FLOW)/6_final.odb: $(ECO3_STAMPS)/finish
	cp $(ECO3_FLOW)/2_route.def $(ECO3_FLOW)/6_final.def
	$(call eco3_stage,6_final,eco2/finish.tcl)
	@grep "^scene" $(ECO3_FLOW)/6_final.log

eco3-finish: $(ECO3_FLOW)/6_final.odb

# slack of the changed paths on release 1.6's final layout and on the ECO's
eco3-paths: $(ECO3_FLOW)/6_final.odb
	@for layout in $(LOWPOWER_FLOW) $(ECO3_FLOW); do \
	    $(ECO3_SETTINGS) DATABASE=$$layout/6_final.odb SPEF=$$layout/6_final.spef \
	        $(LAYOUT_CHECK) -log $$layout/paths.log eco3/paths.tcl > /dev/null || { tail -20 $$layout/paths.log; exit 1; }; \
	    echo "$$layout:"; grep "^path" $$layout/paths.log; \
	done

# spare cells of the ECO layout: the taken ones as the patch lists them, every other one held to
# the rules of release 1.6's spares
eco3-spares: $(ECO3_FLOW)/6_final.odb
	@mkdir -p $(ECO3)/checks $(ECO3)/views
	SPARES_TAKEN=$(ECO3_PATCH)/taken.txt \
	    $(call lowpower_check_spares,$(ECO3_FLOW)/6_final.def,$(ECO3)/views/$(DESIGN)_spares.txt,$(ECO3)/checks/spares.log) \
	    || { sed -n '/^check_spares:/,$$p' $(ECO3)/checks/spares.log; exit 1; }
	@sed -n '/^check_spares:/,$$p' $(ECO3)/checks/spares.log

# an untaken spare with its input cut must fail the check
eco3-spares-case: $(ECO3_FLOW)/6_final.odb
	@mkdir -p $(ECO3)/checks
	grep -q " ( spare_g05_nand2_0 A )" $(ECO3_FLOW)/6_final.def
	sed 's/ ( spare_g05_nand2_0 A )//' $(ECO3_FLOW)/6_final.def > $(ECO3)/checks/cut_spares.def
	! SPARES_TAKEN=$(ECO3_PATCH)/taken.txt \
	    $(call lowpower_check_spares,$(ECO3)/checks/cut_spares.def,$(ECO3)/checks/cut_spares.txt,$(ECO3)/checks/spares_case.log)
	grep "spare_g05_nand2_0/A is not tied" $(ECO3)/checks/spares_case.log

# the SRAM clocks' arrival against their registers, as in release 1.6
eco3-macro-clocks: $(ECO3_FLOW)/6_final.odb
	@mkdir -p $(ECO3)/checks
	@status=0; for corner in SS FF; do \
	    $(call lowpower_macro_clocks,$(ECO3_FLOW)/6_final.def,$(ECO3_FLOW)/6_final.spef,$$corner,$(ECO3)/checks/macro_clocks_$$corner.log) \
	        || status=1; \
	    sed -n '/^check_macro_clocks:/,$$p' $(ECO3)/checks/macro_clocks_$$corner.log; \
	done; exit $$status

# final layout: own checks, views and sign-off
ECO3_NETLIST = $(ECO3_SYNTH)/$(DESIGN).v
ECO3_LEAKAGE_DEFS = $(ECO3_START).def $(ECO3_FLOW)/6_final.def
define ECO3_FLOORPLAN_CHECKS
$(call variant_floorplan_check,ECO3,$(ECO3_FLOW)/6_final.def,$(ECO3)/checks/check_final.log)
@grep -E "^(chain|scan_en|check_floorplan)" $(ECO3)/checks/check_final.log
endef
ECO3_OWN_CHECKS = scan-shift reset-x check-utilization check-skew report-leakage
define ECO3_MORE_CHECKS
python3 scripts/check_vt.py --report $(ECO3_FLOW)/6_final.def
python3 scripts/check_vt.py --exclude spare_ $(ECO3_FLOW)/6_final.def
endef
ECO3_CHECK_TARGETS = eco3-spares eco3-spares-case eco3-macro-clocks
# the abstract's pins and size must equal those of release 1.6
ECO3_VIEW_TARGETS = eco3-spares
define ECO3_MORE_VIEWS
python3 scripts/compare_lef_pins.py $(LOWPOWER)/views/$(DESIGN).lef $(ECO3)/views/$(DESIGN).lef
grep -m 1 "^ *SIZE " $(LOWPOWER)/views/$(DESIGN).lef > $(ECO3)/views/checks/size_release16.txt
grep -m 1 "^ *SIZE " $(ECO3)/views/$(DESIGN).lef > $(ECO3)/views/checks/size.txt
cmp $(ECO3)/views/checks/size_release16.txt $(ECO3)/views/checks/size.txt
endef

# The views of release 1.6, whose abstract the ECO's is compared with, come first.
ECO3_SIGNOFF_NEEDS = eco3-slot
eco3-slot:
	@test -f $(LOWPOWER)/views/$(DESIGN).lef || $(MAKE) --no-print-directory lowpower-views

$(eval $(call variant_final,eco3,ECO3))

# CI: the patches, the bench with the new cases, the failing run on release 1.6's RTL, the
# measurement of core resets and the mutants of the new lines
eco3-ci: eco3-bench eco3-before eco3-measure eco3-mutants

# picture of the ECO's final layout with the taken spares ringed, captioned with its run, as in
# make eco3-picture RUN="release 1.8, run NNN, commit HASH"
eco3-picture: $(ECO3_FLOW)/6_final.odb
	TAKEN_SPARES=$(ECO3_PATCH)/taken.txt $(PYTHON_EXE) doc/layout.py $(ECO3_FLOW)/6_final.def doc/layout_eco3.png "$(RUN)"
