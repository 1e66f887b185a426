DESIGN = vanderhoof_hpu
PLATFORM = $(FLOW_HOME)/platforms/asap7
RTL = $(sort $(wildcard rtl/*.v))
LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
    $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib

include tools/tools.mk
include scripts/checks.mk

SIGNOFF = signoff run signoff/$(DESIGN).toml

SYNTH = build/synth
FLOW = build/flow
STAMPS = build/stamps
COMMON = flow/settings.tcl flow/load.tcl flow/read_constraints.tcl $(wildcard constraints/*.sdc)
LATE = flow/shift_mode.tcl flow/report_scenes.tcl

.PHONY: all ci ci-checks ci-grade2 ci-releases bench ci-flow synth floorplan place checks equivalence early check-floorplan \
    check-floorplan-case signoff cts route finish gds picture leakage clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stamp holds the hash of a stage's inputs and command line, and is rewritten only when that
# hash changes. Stages depend on their stamps alone, so they rerun on changed content, not on
# touched files.
# The new hash is written under a name of the shell's own, so that make runs side by side can
# check one stamp at once.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$$$; \
    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	$(SYNTHESIS) $(SYNTH) $(RTL) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(SYNTH)/synth.log)

synth: $(SYNTH)/$(DESIGN).v

# layout stages
# run_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of the flow, with its log beside its database
run_stage = @mkdir -p $(FLOW); $(3) $(LAYOUT) $(FLOW)/$(1).log $(2) > /dev/null || { tail -20 $(FLOW)/$(1).log; exit 1; }

$(STAMPS)/floorplan: $(SYNTH)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH)/$(DESIGN).v $(COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	    flow/scan_swap.tcl flow/power_grid.tcl,$(LAYOUT))
$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(STAMPS)/scan: $(FLOW)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW)/1_floorplan.odb $(COMMON) flow/scan_chains.tcl flow/scan_stitch.tcl,$(LAYOUT))
$(FLOW)/2_1_scan.odb: $(STAMPS)/scan
	$(call run_stage,2_1_scan,flow/scan_chains.tcl)

$(STAMPS)/global: $(FLOW)/2_1_scan.odb FORCE
	$(call stamp,$(FLOW)/2_1_scan.odb $(COMMON) flow/global_place.tcl,$(LAYOUT))
$(FLOW)/2_2_global.odb: $(STAMPS)/global
	$(call run_stage,2_2_global,flow/global_place.tcl)

$(STAMPS)/resize: $(FLOW)/2_2_global.odb FORCE
	$(call stamp,$(FLOW)/2_2_global.odb $(COMMON) flow/resize.tcl,$(LAYOUT))
$(FLOW)/2_3_resize.odb: $(STAMPS)/resize
	$(call run_stage,2_3_resize,flow/resize.tcl)

$(STAMPS)/place: $(FLOW)/2_3_resize.odb FORCE
	$(call stamp,$(FLOW)/2_3_resize.odb $(COMMON) flow/detail_place.tcl,$(LAYOUT))
$(FLOW)/2_place.odb: $(STAMPS)/place
	$(call run_stage,2_place,flow/detail_place.tcl)
	@grep -E "^(worst slack|tns)" $(FLOW)/2_place.log

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/2_place.odb

# constraint checks on the placed design, one mode at a time
$(STAMPS)/checks: $(FLOW)/2_place.odb FORCE
	$(call stamp,$(FLOW)/2_place.odb $(COMMON) flow/check_constraints.tcl,$(LAYOUT))
$(FLOW)/checks.done: $(STAMPS)/checks
	$(call run_stage,check_func,flow/check_constraints.tcl,MODE=func)
	$(call run_stage,check_shift,flow/check_constraints.tcl,MODE=shift)
	@touch $@

checks: $(FLOW)/checks.done
ci-flow: place checks

# equivalence of the placed netlist with the RTL
# The proof runs in two steps, the RTL against the synthesized netlist with the hints of
# synthesis, then that netlist against the placed one, register by register. The checker refuses
# inputs reached through a link and inputs in its working folder, so each step runs in the real
# build folder with its inputs one level down.
EQUIVALENCE_DIR = build/equivalence
prove = cd $$(realpath $(EQUIVALENCE_DIR)/$(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
    || { tail -3 run.log; exit 1; }; tail -1 run.log | cut -c1-160

$(STAMPS)/equivalence: $(FLOW)/2_place.odb FORCE
	$(call stamp,$(RTL) $(SYNTH)/$(DESIGN).v $(FLOW)/2_place.odb flow/functional_netlist.tcl \
	    $(EQUIVALENCE_JOBS),$(REFERENCE) $(EQUIVALENCE))
$(EQUIVALENCE_DIR)/pass: $(STAMPS)/equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/synthesis/inputs $(EQUIVALENCE_DIR)/layout/inputs
	$(REFERENCE) -o $(EQUIVALENCE_DIR)/synthesis/inputs/reference.v $(RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	cp -r $(SYNTH)/hints $(EQUIVALENCE_DIR)/synthesis/inputs/hints
	$(call run_stage,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(SYNTH)/$(DESIGN).v FUNCTIONAL=$(EQUIVALENCE_DIR)/synthesis/inputs/synthesized.v)
	$(call run_stage,functional_place,flow/functional_netlist.tcl,\
	    NETLIST=$(FLOW)/2_place.odb FUNCTIONAL=$(EQUIVALENCE_DIR)/layout/inputs/placed.v)
	cp $(EQUIVALENCE_DIR)/synthesis/inputs/synthesized.v $(EQUIVALENCE_DIR)/layout/inputs/
	@for job in $(EQUIVALENCE_JOBS); do \
	    step=$$(basename $$job .yaml | sed 's/.*_//'); \
	    sed "s|LIBERTY|$(foreach library,$(LIBERTY),'$(library)',)|; s|,\]|]|" $$job > $(EQUIVALENCE_DIR)/$$step/job.yaml; \
	done
	$(call prove,synthesis)
	$(call prove,layout)
	@touch $@

equivalence: $(EQUIVALENCE_DIR)/pass

# sign-off of constraints and taps on the placed design
early: $(FLOW)/2_place.odb
	$(SIGNOFF) --early $(FLOW)/2_place.def --out build/signoff/early

# floorplan and scan targets, on the floorplan and on the placed design
check-floorplan: $(FLOW)/2_place.odb
	DEF=$(FLOW)/1_floorplan.def $(LAYOUT_CHECK) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW)/check_floorplan.log; exit 1; }
	DEF=$(FLOW)/2_place.def $(LAYOUT_CHECK) -log $(FLOW)/check_placement.log scripts/check_floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW)/check_placement.log; exit 1; }
	@tail -1 $(FLOW)/check_placement.log

# the same check on a hand-written floorplan that breaks its rules must fail
check-floorplan-case:
	@mkdir -p $(FLOW)
	! DEF=tests/cases/bad_floorplan.def $(LAYOUT_CHECK) -log $(FLOW)/check_floorplan_case.log scripts/check_floorplan.tcl > /dev/null
	grep "times as wide as tall, not 2.0" $(FLOW)/check_floorplan_case.log

# sign-off of the final layout, then the project's own checks on it
FINAL_CHECKS = NETLIST=$(FLOW)/6_final.v CHECK_DEF=$(FLOW)/6_final.def SKEW_DEF=$(FLOW)/6_final.def \
    SKEW_SPEF=$(FLOW)/6_final.spef LEAKAGE_DEFS="$(FLOW)/5_final.def $(FLOW)/6_final.def"

# Release 1.0 goes first, since releases 1.1 and 1.4 start from its layout and the compact
# derivative's. The later levels then run in two streams side by side, each level after the one
# that it starts from: releases 1.1 and grade 2 in one, the compact derivative, release 1.4 and the
# 12-tap derivative in the other, with the sources and syntheses that both streams read made
# first. Each level's lines are marked with its start and end; the first stream's log follows the
# second's.
# The low-power derivative builds after grade 2 in the first stream, and its sign-off, which
# compares its pins with the 12-tap derivative's final layout, waits until that layout stands.
# The crossing repair, an ECO on the low-power derivative's final layout, follows it.
SIGNOFF_STREAMS = "eco1 grade2 lowpower eco3" "compact eco2 taps12"
signoff_level = echo "level $(1): start $$(date -u +%T)"; $(MAKE) --no-print-directory SLOT_WAIT=1 signoff-$(1) \
    && echo "level $(1): end $$(date -u +%T)" && touch build/signoff/$(1).done || { touch build/signoff/$(1).failed; exit 1; }

signoff: gds
	@echo "level 1.0: start $$(date -u +%T)"
	sha256sum $(FLOW)/6_final.def
	$(SIGNOFF) --out build/signoff/full -j 8
	$(MAKE) --no-print-directory $(FINAL_CHECKS) scan-shift reset-x check-utilization check-vt check-skew \
	    report-leakage check-views check-views-case
	@echo "level 1.0: end $$(date -u +%T)"
	$(MAKE) --no-print-directory grade2-source taps12-source lowpower-source eco1-synth eco2-synth
	@mkdir -p build/signoff
	@rm -f build/signoff/*.failed build/signoff/*.done build/*/signoff.started
	@set -- $(SIGNOFF_STREAMS); \
	{ for level in $$1; do $(call signoff_level,$$level) || exit 1; done; } > build/signoff/stream_1.log 2>&1 & first=$$!; \
	status=0; for level in $$2; do $(call signoff_level,$$level) || { status=1; break; }; done; \
	if wait $$first; then cat build/signoff/stream_1.log; else tail -40 build/signoff/stream_1.log; \
	    echo "signoff: the stream of $$1 failed"; status=1; fi; \
	exit $$status

$(STAMPS)/cts: $(FLOW)/2_place.odb FORCE
	$(call stamp,$(FLOW)/2_place.odb $(COMMON) $(LATE) $(LAYOUT_HOOKS) flow/cts.tcl,$(LAYOUT))
$(FLOW)/3_cts.odb: $(STAMPS)/cts
	$(call run_stage,3_cts,flow/cts.tcl)
	@grep "^scene" $(FLOW)/3_cts.log | tail -4

$(STAMPS)/route: $(FLOW)/3_cts.odb FORCE
	$(call stamp,$(FLOW)/3_cts.odb $(COMMON) $(LATE) flow/route.tcl,$(LAYOUT))
$(FLOW)/4_route.odb: $(STAMPS)/route
	$(call run_stage,4_route,flow/route.tcl)
	@grep "^scene" $(FLOW)/4_route.log | tail -4

$(STAMPS)/finish: $(FLOW)/4_route.odb FORCE
	$(call stamp,$(FLOW)/4_route.odb $(COMMON) $(LATE) flow/finish.tcl,$(LAYOUT))
$(FLOW)/5_final.odb: $(STAMPS)/finish
	$(call run_stage,5_final,flow/finish.tcl)
	@grep "^scene" $(FLOW)/5_final.log | tail -4

# leakage recovery by threshold swap on the routed design
$(STAMPS)/leakage: $(FLOW)/5_final.odb FORCE
	$(call stamp,$(FLOW)/5_final.odb $(FLOW)/5_final.spef $(COMMON) $(LATE) flow/leakage.tcl,$(LAYOUT))
$(FLOW)/6_final.odb: $(STAMPS)/leakage
	$(call run_stage,6_final,flow/leakage.tcl)
	@grep -E "^(swapped|scene)" $(FLOW)/6_final.log | tail -5

cts: $(FLOW)/3_cts.odb
route: $(FLOW)/4_route.odb
finish: $(FLOW)/5_final.odb
leakage: $(FLOW)/6_final.odb

# GDS merge, from the final DEF and the cells' own layouts
PYTHON_EXE ?= python3
STREAM = $(PYTHON_EXE) flow/stream_gds.py
$(STAMPS)/gds: $(FLOW)/6_final.odb FORCE
	$(call stamp,$(FLOW)/6_final.def flow/stream_gds.py,$(STREAM))
$(FLOW)/6_final.gds: $(STAMPS)/gds
	$(STREAM) $(FLOW)/6_final.def $@ > $(FLOW)/6_final_gds.log 2>&1 || { tail -20 $(FLOW)/6_final_gds.log; exit 1; }

gds: $(FLOW)/6_final.gds

# picture of the final layout, captioned with the run that it shows, as in
# make picture RUN="run 007, commit abc1234"
PICTURE_DEF ?= $(FLOW)/6_final.def
picture: $(PICTURE_DEF)
	$(PYTHON_EXE) doc/layout.py $(PICTURE_DEF) doc/layout.png "$(RUN)"

# testbench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CI runs in seven streams side by side: the mutant proofs, speed grade 2, releases 1.1, 1.3 and
# 1.4, the 12-tap derivative, the low-power derivative, the crossing repair, and release 1.0 in the
# foreground. The sources and syntheses that two streams read are made first, so that each stream
# only builds in its own folders.
CI_LOGS = build/ci
CI_STREAMS = ci-grade2 ci-releases taps12-ci lowpower-ci eco3-ci

ci: grade2-source taps12-source lowpower-source eco3-source eco1-synth eco2-synth
	@mkdir -p $(FORMAL) $(CI_LOGS)
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SOURCE= > $(FORMAL)/mutant_proofs.log 2>&1 & proofs=$$!; \
	pids=; for stream in $(CI_STREAMS); do \
	    $(MAKE) --no-print-directory $$stream > $(CI_LOGS)/$$stream.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory ci-checks; status=$$?; \
	set -- $(CI_STREAMS); for pid in $$pids; do \
	    if wait $$pid; then cat $(CI_LOGS)/$$1.log; else tail -30 $(CI_LOGS)/$$1.log; echo "$$1 failed"; status=1; fi; \
	    shift; \
	done; \
	wait $$proofs || { tail -20 $(FORMAL)/mutant_proofs.log; exit 1; }; \
	grep -E "successful proof|failed assertion" $(FORMAL)/mutant_proofs.log; exit $$status

ci-checks: bench ci-flow equivalence early check-floorplan check-floorplan-case scan-shift reset-x \
    check-utilization check-vt-case check-utilization-case check-skew-case scan-shift-case reset-x-case \
    prove-peak-mutant prove-peak-mutant-case

ci-grade2: grade2-ci

ci-releases: eco1-bench eco1-equivalence-synthesis compact-ci eco2-ci

clean:
	rm -rf $(SYNTH) $(FLOW) $(STAMPS) $(EQUIVALENCE_DIR) $(ECO1) $(GRADE2) $(COMPACT) $(ECO2) $(TAPS12) $(LOWPOWER) $(ECO3) build/signoff

include flow/views.mk
include flow/variant.mk
include eco/eco1.mk
include grade2/grade2.mk
include compact/compact.mk
include eco2/eco2.mk
include taps12/taps12.mk
include lowpower/lowpower.mk
include eco3/eco3.mk
include tests/mutants.mk
