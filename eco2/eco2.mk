# release 1.4: the zone range check, as a metal-only ECO on the final layout of the compact
# derivative, with its spare cells
ECO2 = build/eco2
ECO2_STAMPS = $(ECO2)/stamps
ECO2_SYNTH = $(ECO2)/synth
ECO2_FLOW = $(ECO2)/flow
ECO2_PATCHES = eco/rtl.patch eco/bench.patch $(wildcard eco2/rtl.patch eco2/bench.patch)
ECO2_START = $(COMPACT_FLOW)/6_final

.PHONY: eco2-source eco2-synth eco2-bench eco2-patch eco2-route eco2-finish eco2-paths eco2-spares eco2-picture \
    eco2-spares-case eco2-ci eco2-points eco2-points-case

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh under build/eco2 and take the
# patches of release 1.1, then those of release 1.4; the vectors are generated again from the
# patched model.
ECO2_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO2_PATCHES)

$(ECO2_STAMPS)/source: FORCE
	$(call stamp,$(ECO2_INPUTS),$(ECO2_PATCHES))

$(ECO2)/patched: $(ECO2_STAMPS)/source
	rm -rf $(ECO2)/rtl $(ECO2)/tb $(ECO2)/model $(ECO2)/tests $@
	cp -r rtl tb model tests $(ECO2)/
	@for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2) < $$patch || exit 1; done
	cd $(ECO2) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

eco2-source: $(ECO2)/patched

# synthesis of the patched RTL with the settings of release 1.1
ECO2_RTL = $$(ls $(ECO2)/rtl/*.v | sort)

$(ECO2_STAMPS)/synth: $(ECO2)/patched FORCE
	$(call stamp,$(ECO2_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(ECO2_SYNTH)/$(DESIGN).v: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	$(SYNTHESIS) $(ECO2_SYNTH) $(ECO2_RTL) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO2_SYNTH)/synth.log)

eco2-synth: $(ECO2_SYNTH)/$(DESIGN).v

# testbench of the patched RTL, with coverage and mutants
SIGNOFF_ECO2 = signoff run signoff/$(DESIGN)_eco2.toml

eco2-bench: $(ECO2)/patched
	$(SIGNOFF_ECO2) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_bench

include eco2/mutants.mk

# eco2_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of the ECO, with its log beside its database
ECO2_SETTINGS = SETTINGS=compact/settings.tcl
eco2_stage = @mkdir -p $(ECO2_FLOW); $(ECO2_SETTINGS) RESULTS=$(ECO2_FLOW) $(3) $(LAYOUT) $(ECO2_FLOW)/$(1).log $(2) \
    > /dev/null || { tail -20 $(ECO2_FLOW)/$(1).log; exit 1; }

# patch
# The patch description gives the new logic by function and the pins that move onto it. Its
# check simulates the released netlist with the patch against the new synthesis on random
# patterns, refuses a touched net with wiring on a held layer, and maps each function onto the
# nearest free spare.
ECO2_PATCH = $(ECO2)/patch
ECO2_CELL_LIBERTY = $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(LIBERTY))

$(ECO2_STAMPS)/patch: $(ECO2_SYNTH)/$(DESIGN).v $(ECO2_START).odb FORCE
	$(call stamp,$(ECO2_SYNTH)/$(DESIGN).v $(ECO2_START).v $(ECO2_START).def $(ECO2_START).odb eco2/patch.txt \
	    eco2/derive.py eco2/netsim.py eco2/patch.tcl $(COMMON) compact/settings.tcl,$(LAYOUT))

$(ECO2_FLOW)/1_patch.odb: $(ECO2_STAMPS)/patch
	@mkdir -p $(ECO2_PATCH)
	python3 eco2/derive.py $(ECO2_START).v $(ECO2_SYNTH)/$(DESIGN).v $(ECO2_START).def eco2/patch.txt \
	    --liberty $(ECO2_CELL_LIBERTY) --spares $(ECO2_PATCH)/spares.txt --taken $(ECO2_PATCH)/taken.txt \
	    > $(ECO2_PATCH)/derive.log || { tail -20 $(ECO2_PATCH)/derive.log; exit 1; }
	@grep -E "^(simulation|derive|patch)" $(ECO2_PATCH)/derive.log
	$(call eco2_stage,1_patch,eco2/patch.tcl,START=$(ECO2_START) SPARES=$(ECO2_PATCH)/spares.txt)
	@grep "^patch:" $(ECO2_FLOW)/1_patch.log

eco2-patch: $(ECO2_FLOW)/1_patch.odb

# route of the patch's nets with every other net held, spliced into the patched DEF and checked
# by the router's rules; a neighbour in a violation is routed again with the patch, or the place
# is blocked where the neighbour must stay, for four rounds at most
ECO2_HELD = M6
ECO2_LAYERS = M2-M5

$(ECO2_STAMPS)/route: $(ECO2_FLOW)/1_patch.odb FORCE
	$(call stamp,$(ECO2_FLOW)/1_patch.def $(ECO2_FLOW)/1_patch_nets.txt eco2/route.tcl eco2/splice.py \
	    eco2/check_route.tcl eco2/route_nets.py $(COMMON) compact/settings.tcl,$(LAYOUT) $(ECO2_HELD) $(ECO2_LAYERS))

$(ECO2_FLOW)/2_route.def: $(ECO2_STAMPS)/route
	cp $(ECO2_FLOW)/1_patch_nets.txt $(ECO2_FLOW)/2_route_nets.txt
	rm -f $(ECO2_FLOW)/2_route_blockages.txt
	@for round in 1 2 3 4; do \
	    $(ECO2_SETTINGS) RESULTS=$(ECO2_FLOW) NETS=$(ECO2_FLOW)/2_route_nets.txt BLOCKAGES=$(ECO2_FLOW)/2_route_blockages.txt HELD_FROM=$(ECO2_HELD) \
	        PATCH_LAYERS=$(ECO2_LAYERS) $(LAYOUT) $(ECO2_FLOW)/2_route.log eco2/route.tcl > /dev/null \
	        || { tail -20 $(ECO2_FLOW)/2_route.log; exit 1; }; \
	    python3 eco2/splice.py $(ECO2_FLOW)/1_patch.def $(ECO2_FLOW)/2_route_scratch.def \
	        $(ECO2_FLOW)/2_route_nets.txt $@.new || exit 1; \
	    $(ECO2_SETTINGS) DEF=$@.new REPORT=$(ECO2_FLOW)/2_route_check.rpt $(LAYOUT) $(ECO2_FLOW)/2_route_check.log \
	        eco2/check_route.tcl > /dev/null || { tail -20 $(ECO2_FLOW)/2_route_check.log; exit 1; }; \
	    python3 eco2/route_nets.py $(ECO2_FLOW)/2_route_check.rpt $(ECO2_FLOW)/2_route_nets.txt \
	        $(ECO2_FLOW)/2_route_blockages.txt $(ECO2_FLOW)/1_patch.def; status=$$?; \
	    [ $$status -eq 0 ] && { mv $@.new $@; wc -l < $(ECO2_FLOW)/2_route_nets.txt | sed 's/^/route: nets routed: /'; exit 0; }; \
	    [ $$status -eq 3 ] || exit 1; \
	done; exit 1

eco2-route: $(ECO2_FLOW)/2_route.def

# the spliced layout read back as the final database, with its netlist and extraction
$(ECO2_STAMPS)/finish: $(ECO2_FLOW)/2_route.def FORCE
	$(call stamp,$(ECO2_FLOW)/2_route.def eco2/finish.tcl $(COMMON) $(LATE) compact/settings.tcl,$(LAYOUT))

$(ECO2_FLOW)/6_final.odb: $(ECO2_STAMPS)/finish
	cp $(ECO2_FLOW)/2_route.def $(ECO2_FLOW)/6_final.def
	$(call eco2_stage,6_final,eco2/finish.tcl)
	@grep "^scene" $(ECO2_FLOW)/6_final.log

eco2-finish: $(ECO2_FLOW)/6_final.odb

# slack of the changed paths on the compact's final layout and on the ECO's
eco2-paths: $(ECO2_FLOW)/6_final.odb
	@for layout in $(COMPACT_FLOW) $(ECO2_FLOW); do \
	    $(ECO2_SETTINGS) DATABASE=$$layout/6_final.odb SPEF=$$layout/6_final.spef \
	        RANGE_FLOP=$$(awk '/beat_out_of_range/ {print $$1}' $(ECO2_PATCH)/taken.txt) \
	        $(LAYOUT_CHECK) -log $$layout/paths.log eco2/paths.tcl > /dev/null || { tail -20 $$layout/paths.log; exit 1; }; \
	    echo "$$layout:"; grep "^path" $$layout/paths.log; \
	done

# spare cells of the ECO layout: the taken ones as the patch lists them, every other one held to
# the rules of the compact's spares
eco2-spares: $(ECO2_FLOW)/6_final.odb
	@mkdir -p $(ECO2)/checks $(ECO2)/views
	SPARES_TAKEN=$(ECO2_PATCH)/taken.txt \
	    $(call check_spares,$(ECO2_FLOW)/6_final.def,$(ECO2)/views/$(DESIGN)_spares.txt,$(ECO2)/checks/spares.log) \
	    || { sed -n '/^check_spares:/,$$p' $(ECO2)/checks/spares.log; exit 1; }
	@sed -n '/^check_spares:/,$$p' $(ECO2)/checks/spares.log

# an untaken spare with its input cut must fail the check, and a taken one must not
eco2-spares-case: $(ECO2_FLOW)/6_final.odb
	$(MAKE) --no-print-directory spares-taken-case SPARE_DEF=$(ECO2_FLOW)/6_final.def \
	    TAKEN_SPARES=$(ECO2_PATCH)/taken.txt CHECKS=$(ECO2)/checks \
	    CUT_SPARES="spare_g05_nand2_0 $$(awk '/nor2/ && !/^#/ {print $$1; exit}' $(ECO2_PATCH)/taken.txt)"

# final layout: own checks, views and sign-off
ECO2_NETLIST = $(ECO2_SYNTH)/$(DESIGN).v
ECO2_LEAKAGE_DEFS = $(ECO2_START).def $(ECO2_FLOW)/6_final.def
define ECO2_FLOORPLAN_CHECKS
$(call variant_floorplan_check,ECO2,$(ECO2_FLOW)/6_final.def,$(ECO2)/checks/check_final.log)
@grep -E "^(chain|scan_en|check_floorplan)" $(ECO2)/checks/check_final.log
endef
ECO2_OWN_CHECKS = scan-shift reset-x check-utilization check-skew report-leakage
define ECO2_MORE_CHECKS
python3 scripts/check_vt.py --report $(ECO2_FLOW)/6_final.def
python3 scripts/check_vt.py --exclude spare_ $(ECO2_FLOW)/6_final.def
endef
ECO2_CHECK_TARGETS = eco2-spares eco2-spares-case
# the abstract's pins must equal those of release 1.3
ECO2_VIEW_TARGETS = $(COMPACT_VIEWS) $(COMPACT)/views/$(DESIGN).lef eco2-spares
ECO2_MORE_VIEWS = python3 scripts/compare_lef_pins.py $(COMPACT)/views/$(DESIGN).lef $(ECO2)/views/$(DESIGN).lef

ECO2_SIGNOFF_VIEWS = eco2-views eco2-points eco2-points-case

$(eval $(call variant_final,eco2,ECO2))

# points of the sign-off's equivalence checks: none left against the new synthesis, and against
# the RTL none in the units that the ECO changes and none in a unit where the compact's check left
# none; a list with a point in u_input must fail
ECO2_POINTS = build/signoff/eco2/rtl/points.txt
ECO2_EQUIV_POINTS = build/signoff/eco2/equiv/points.txt
COMPACT_POINTS = build/signoff/compact/rtl/points.txt

eco2-points:
	@test -f $(ECO2_EQUIV_POINTS) || { echo "no points.txt of the equiv check"; exit 1; }
	@test ! -s $(ECO2_EQUIV_POINTS) || { echo "the equiv check left points"; exit 1; }
	@echo "equiv: no point left against the new synthesis"
	python3 eco2/compare_points.py $(COMPACT_POINTS) $(ECO2_POINTS)

eco2-points-case:
	@mkdir -p $(ECO2)/checks
	sed '0,/^undecided registers u_filter/s/u_filter\S*/u_input.bank_state[0]/' $(ECO2_POINTS) > $(ECO2)/checks/bad_points.txt
	! python3 eco2/compare_points.py $(COMPACT_POINTS) $(ECO2)/checks/bad_points.txt > $(ECO2)/checks/bad_points.log
	grep "u_input.bank_state\[0\] is left in u_input" $(ECO2)/checks/bad_points.log

# CI: the patches, the bench with the new cases and the mutants of the new lines
eco2-ci: eco2-bench eco2-mutants

# picture of the ECO's final layout with the taken spares ringed, captioned with its run, as in
# make eco2-picture RUN="release 1.4, run 019, commit abc1234"
eco2-picture: $(ECO2_FLOW)/6_final.odb
	TAKEN_SPARES=$(ECO2_PATCH)/taken.txt $(PYTHON_EXE) doc/layout.py $(ECO2_FLOW)/6_final.def doc/layout_eco2.png "$(RUN)"
