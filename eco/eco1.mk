# release 1.1: the echo limit per zone, as a functional ECO on the routed 1.0 database
ECO1 = build/eco1
ECO1_STAMPS = $(ECO1)/stamps
ECO1_SYNTH = $(ECO1)/synth
ECO1_FLOW = $(ECO1)/flow
ECO1_RTL_PATCH ?= eco/rtl.patch
ECO1_BENCH_PATCH = $(wildcard eco/bench.patch)
ECO1_START = $(FLOW)/6_final

.PHONY: eco1-source eco1-synth eco1-points eco1-patch eco1-place eco1-scan eco1-route eco1-finish eco1-gds \
    eco1-equivalence eco1-equivalence-synthesis eco1-checks eco1 eco1-bench eco1-views signoff-eco1

# eco1_stage STAGE SCRIPT [SETTINGS] runs one Tcl stage of the ECO, with its log beside its database
eco1_stage = @mkdir -p $(ECO1_FLOW); $(3) $(LAYOUT) $(ECO1_FLOW)/$(1).log $(2) > /dev/null \
    || { tail -20 $(ECO1_FLOW)/$(1).log; exit 1; }

# patched sources
# The released rtl/, tb/, model/ and tests/ are copied afresh and patched under build/eco1, and the
# vectors are generated again there from the patched model.
ECO1_INPUTS = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc')) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)

$(ECO1_STAMPS)/source: FORCE
	$(call stamp,$(ECO1_INPUTS),$(ECO1_BENCH_PATCH))

$(ECO1)/patched: $(ECO1_STAMPS)/source
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests $@
	cp -r rtl tb model tests $(ECO1)/
	patch -p1 -s -d $(ECO1) < $(ECO1_RTL_PATCH)
	$(if $(ECO1_BENCH_PATCH),patch -p1 -s -d $(ECO1) < $(ECO1_BENCH_PATCH))
	cd $(ECO1) && python3 tests/gen_cases.py > gen_cases.log
	@touch $@

eco1-source: $(ECO1)/patched

# synthesis of the patched RTL with the settings of 1.0
ECO1_RTL = $$(ls $(ECO1)/rtl/*.v | sort)

$(ECO1_STAMPS)/synth: $(ECO1)/patched FORCE
	$(call stamp,$(ECO1_RTL) tools/synth.tcl $(wildcard constraints/*.sdc),$(SYNTHESIS))

$(ECO1_SYNTH)/$(DESIGN).v: $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_SYNTH)
	$(SYNTHESIS) $(ECO1_SYNTH) $(ECO1_RTL) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO1_SYNTH)/synth.log)

eco1-synth: $(ECO1_SYNTH)/$(DESIGN).v

# functional copies of the released layout and of the new synthesis, for the checker
# The checker's sweep of points stops at a fixed wall-clock time, so under load it leaves points
# undecided, and points that differ can be among them. It runs again, ten times at most and 15 s
# apart, until a sweep decides every point.
ECO1_POINTS = $(ECO1)/points
job_file = sed "s|LIBERTY|$(foreach library,$(LIBERTY),'$(library)',)|; s|,\]|]|" $(1) > $(2)

$(ECO1_STAMPS)/points: $(ECO1_SYNTH)/$(DESIGN).v $(ECO1_START).odb FORCE
	$(call stamp,$(ECO1_SYNTH)/$(DESIGN).v $(ECO1_START).odb flow/functional_netlist.tcl $(ECO_POINTS_JOB) \
	    tools/eco_points.py,$(EQUIVALENCE) $(ECO_POINTS))

$(ECO1_POINTS)/points.txt: $(ECO1_STAMPS)/points
	rm -rf $(ECO1_POINTS)
	mkdir -p $(ECO1_POINTS)/inputs
	$(call eco1_stage,functional_released,flow/functional_netlist.tcl,\
	    NETLIST=$(ECO1_START).odb FUNCTIONAL=$(ECO1_POINTS)/inputs/released.v)
	$(call eco1_stage,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(ECO1_SYNTH)/$(DESIGN).v FUNCTIONAL=$(ECO1_POINTS)/inputs/synthesized.v)
	$(call job_file,$(ECO_POINTS_JOB),$(ECO1_POINTS)/job.yaml)
	@for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	    (cd $$(realpath $(ECO1_POINTS)) && { $(EQUIVALENCE) job.yaml > run.log 2>&1; echo $$? > status; }); \
	    $(ECO_POINTS) $(ECO1_POINTS)/report.json $@ --exit-code $$(cat $(ECO1_POINTS)/status); status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	    echo "points: sweep of attempt $$attempt left points undecided"; \
	    sleep 15; \
	done; exit 1

eco1-points: $(ECO1_POINTS)/points.txt

# functional patch
# The cones of the points are copied into the released database and the dead logic is swept. The
# patch is then proved against the new synthesis; points that the proof still finds join the list
# and the patch is made again, for three rounds at most.
ECO1_PATCH = $(ECO1)/patch
ECO1_LEF = $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
ECO1_SETTINGS = RESULTS=$(ECO1_FLOW) PATCH=$(ECO1_PATCH)/patch.txt

$(ECO1_STAMPS)/patch: $(ECO1_POINTS)/points.txt FORCE
	$(call stamp,$(ECO1_POINTS)/points.txt $(ECO1_SYNTH)/$(DESIGN).v $(ECO1_START).odb $(COMMON) \
	    eco/cones.py eco/procs.tcl eco/patch.tcl $(ECO_LAYOUT_JOB),$(LAYOUT) $(EQUIVALENCE))

$(ECO1_FLOW)/1_patch.odb: $(ECO1_STAMPS)/patch
	rm -rf $(ECO1_PATCH)
	mkdir -p $(ECO1_PATCH)/proof/inputs
	cp $(ECO1_POINTS)/points.txt $(ECO1_PATCH)/points.txt
	cp $(ECO1_POINTS)/inputs/synthesized.v $(ECO1_PATCH)/proof/inputs/
	$(call job_file,$(ECO_LAYOUT_JOB),$(ECO1_PATCH)/proof/job.yaml)
	@for round in 1 2 3; do \
	    python3 eco/cones.py $(ECO1_SYNTH)/$(DESIGN).v $(ECO1_PATCH)/points.txt $(ECO1_PATCH)/patch.txt \
	        --lef $(ECO1_LEF) || exit 1; \
	    $(ECO1_SETTINGS) START=$(ECO1_START) $(LAYOUT) $(ECO1_FLOW)/1_patch.log eco/patch.tcl > /dev/null \
	        || { tail -20 $(ECO1_FLOW)/1_patch.log; exit 1; }; \
	    grep "^patch:" $(ECO1_FLOW)/1_patch.log; \
	    cp $(ECO1_FLOW)/1_patch_functional.v $(ECO1_PATCH)/proof/inputs/placed.v; \
	    (cd $$(realpath $(ECO1_PATCH)/proof) && $(EQUIVALENCE) job.yaml > run.log 2>&1); status=$$?; \
	    echo "proof of the patch, round $$round: exit $$status"; \
	    [ $$status -eq 0 ] && break; \
	    [ $$status -eq 1 ] || { tail -3 $(ECO1_PATCH)/proof/run.log; exit 1; }; \
	    $(ECO_POINTS) $(ECO1_PATCH)/proof/report.json $(ECO1_PATCH)/more.txt --exit-code $$status || exit 1; \
	    sort -u $(ECO1_PATCH)/points.txt $(ECO1_PATCH)/more.txt -o $(ECO1_PATCH)/points.txt; \
	done; [ $$status -eq 0 ]

eco1-patch: $(ECO1_FLOW)/1_patch.odb

# placement of the new cells, with every other cell locked
$(ECO1_STAMPS)/place: $(ECO1_FLOW)/1_patch.odb FORCE
	$(call stamp,$(ECO1_FLOW)/1_patch.odb $(COMMON) eco/procs.tcl eco/place.tcl,$(LAYOUT))
$(ECO1_FLOW)/2_place.odb: $(ECO1_STAMPS)/place
	$(call eco1_stage,2_place,eco/place.tcl,$(ECO1_SETTINGS))
	@grep "^placed:" $(ECO1_FLOW)/2_place.log

# scan: the new flops join the chains at their nearest gaps
$(ECO1_STAMPS)/scan: $(ECO1_FLOW)/2_place.odb FORCE
	$(call stamp,$(ECO1_FLOW)/2_place.odb $(COMMON) eco/procs.tcl eco/scan.tcl,$(LAYOUT))
$(ECO1_FLOW)/3_scan.odb: $(ECO1_STAMPS)/scan
	$(call eco1_stage,3_scan,eco/scan.tcl,$(ECO1_SETTINGS))
	@grep "^scan" $(ECO1_FLOW)/3_scan.log

eco1-place: $(ECO1_FLOW)/2_place.odb
eco1-scan: $(ECO1_FLOW)/3_scan.odb

# route of the patch, its extraction, then repair of the whole design and the route of the repair
$(ECO1_STAMPS)/route: $(ECO1_FLOW)/3_scan.odb $(FLOW)/5_final.spef FORCE
	$(call stamp,$(ECO1_FLOW)/3_scan.odb $(COMMON) $(LATE) eco/procs.tcl eco/route_patch.tcl eco/timing.tcl \
	    eco/route.tcl,$(LAYOUT))
$(ECO1_FLOW)/4_route.odb: $(ECO1_STAMPS)/route
	$(call eco1_stage,released_timing,eco/timing.tcl,DATABASE=$(ECO1_START).odb PARASITICS=$(FLOW)/5_final.spef)
	$(call eco1_stage,4_1_patch,eco/route_patch.tcl,$(ECO1_SETTINGS))
	$(call eco1_stage,4_1_patch_timing,eco/timing.tcl,DATABASE=$(ECO1_FLOW)/4_1_patch.odb \
	    EXTRACT=$(ECO1_FLOW)/4_1_patch.spef)
	$(call eco1_stage,4_route,eco/route.tcl,$(ECO1_SETTINGS))
	@grep -E "^(timing|scene|repair)" $(ECO1_FLOW)/4_route.log

eco1-route: $(ECO1_FLOW)/4_route.odb

# fill, extraction and the leakage recovery of the new and resized cells
$(ECO1_STAMPS)/finish: $(ECO1_FLOW)/4_route.odb FORCE
	$(call stamp,$(ECO1_FLOW)/4_route.odb $(COMMON) $(LATE) eco/finish.tcl eco/timing.tcl eco/leakage.tcl,$(LAYOUT))
$(ECO1_FLOW)/6_final.odb: $(ECO1_STAMPS)/finish
	$(call eco1_stage,5_final,eco/finish.tcl,$(ECO1_SETTINGS))
	$(call eco1_stage,5_final_timing,eco/timing.tcl,DATABASE=$(ECO1_FLOW)/5_final.odb \
	    EXTRACT=$(ECO1_FLOW)/5_final.spef)
	$(call eco1_stage,6_final,eco/leakage.tcl,$(ECO1_SETTINGS))
	@grep -E "^(swapped|scene)" $(ECO1_FLOW)/6_final.log | tail -5

eco1-finish: $(ECO1_FLOW)/6_final.odb

$(ECO1_STAMPS)/gds: $(ECO1_FLOW)/6_final.odb FORCE
	$(call stamp,$(ECO1_FLOW)/6_final.def flow/stream_gds.py,$(STREAM))
$(ECO1_FLOW)/6_final.gds: $(ECO1_STAMPS)/gds
	$(STREAM) $(ECO1_FLOW)/6_final.def $@ > $(ECO1_FLOW)/6_final_gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/6_final_gds.log; exit 1; }

eco1-gds: $(ECO1_FLOW)/6_final.gds

# equivalence: the new synthesis against the patched RTL, and the final netlist of the ECO against
# the new synthesis, as the equivalence target proves 1.0. New flops hang on the released clock
# gates of their enables, where synthesis gave them gates of their own, so clock gates are
# compared as enables.
ECO1_EQUIVALENCE = $(ECO1)/equivalence
eco1_prove = cd $$(realpath $(ECO1_EQUIVALENCE)/$(1)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
    || { tail -3 run.log; exit 1; }; tail -1 run.log | cut -c1-160

$(ECO1_STAMPS)/equivalence_synthesis: $(ECO1_SYNTH)/$(DESIGN).v FORCE
	$(call stamp,$(ECO1_RTL) $(ECO1_SYNTH)/$(DESIGN).v flow/functional_netlist.tcl \
	    $(firstword $(EQUIVALENCE_JOBS)),$(REFERENCE) $(EQUIVALENCE))
$(ECO1_EQUIVALENCE)/synthesis/pass: $(ECO1_STAMPS)/equivalence_synthesis
	rm -rf $(ECO1_EQUIVALENCE)/synthesis
	mkdir -p $(ECO1_EQUIVALENCE)/synthesis/inputs
	$(REFERENCE) -o $(ECO1_EQUIVALENCE)/synthesis/inputs/reference.v $(ECO1_RTL) > $(ECO1_EQUIVALENCE)/reference.log 2>&1
	cp -r $(ECO1_SYNTH)/hints $(ECO1_EQUIVALENCE)/synthesis/inputs/hints
	$(call eco1_stage,functional_synthesis,flow/functional_netlist.tcl,\
	    NETLIST=$(ECO1_SYNTH)/$(DESIGN).v FUNCTIONAL=$(ECO1_EQUIVALENCE)/synthesis/inputs/synthesized.v)
	$(call job_file,$(firstword $(EQUIVALENCE_JOBS)),$(ECO1_EQUIVALENCE)/synthesis/job.yaml)
	$(call eco1_prove,synthesis)
	@touch $@

$(ECO1_STAMPS)/equivalence_layout: $(ECO1_EQUIVALENCE)/synthesis/pass $(ECO1_FLOW)/6_final.odb FORCE
	$(call stamp,$(ECO1_EQUIVALENCE)/synthesis/inputs/synthesized.v $(ECO1_FLOW)/6_final.odb \
	    flow/functional_netlist.tcl $(ECO_LAYOUT_JOB),$(EQUIVALENCE))
$(ECO1_EQUIVALENCE)/layout/pass: $(ECO1_STAMPS)/equivalence_layout
	rm -rf $(ECO1_EQUIVALENCE)/layout
	mkdir -p $(ECO1_EQUIVALENCE)/layout/inputs
	$(call eco1_stage,functional_final,flow/functional_netlist.tcl,\
	    NETLIST=$(ECO1_FLOW)/6_final.odb FUNCTIONAL=$(ECO1_EQUIVALENCE)/layout/inputs/placed.v)
	cp $(ECO1_EQUIVALENCE)/synthesis/inputs/synthesized.v $(ECO1_EQUIVALENCE)/layout/inputs/
	$(call job_file,$(ECO_LAYOUT_JOB),$(ECO1_EQUIVALENCE)/layout/job.yaml)
	$(call eco1_prove,layout)
	@touch $@

# CI proves the patched synthesis alone, since it builds no routed layout
eco1-equivalence-synthesis: $(ECO1_EQUIVALENCE)/synthesis/pass
eco1-equivalence: $(ECO1_EQUIVALENCE)/layout/pass

eco1: eco1-gds eco1-equivalence eco1-checks

# the project's own checks on the layout of the ECO, with their results under build/eco1/checks
ECO1_CHECKS = CHECKS=$(ECO1)/checks NETLIST=$(ECO1_FLOW)/6_final.v CHECK_DEF=$(ECO1_FLOW)/6_final.def \
    SKEW_DEF=$(ECO1_FLOW)/6_final.def SKEW_SPEF=$(ECO1_FLOW)/6_final.spef LEAKAGE_DEFS="$(ECO1_FLOW)/5_final.def $(ECO1_FLOW)/6_final.def" \
    RESET_NETLISTS="$(ECO1_SYNTH)/$(DESIGN).v $(ECO1_FLOW)/6_final.v"

eco1-checks: $(ECO1_FLOW)/6_final.gds
	@mkdir -p $(ECO1)/checks
	DEF=$(ECO1_FLOW)/6_final.def $(LAYOUT_CHECK) -log $(ECO1)/checks/check_floorplan.log scripts/check_floorplan.tcl \
	    > /dev/null || { tail -20 $(ECO1)/checks/check_floorplan.log; exit 1; }
	@tail -1 $(ECO1)/checks/check_floorplan.log
	$(MAKE) --no-print-directory $(ECO1_CHECKS) scan-shift reset-x check-utilization check-vt check-skew report-leakage

# hand-off views of the ECO layout, built and read back as those of 1.0
ECO1_VIEWS = VIEWS=$(ECO1)/views FINAL=$(ECO1_FLOW)/6_final VIEWS_STAMP=$(ECO1_STAMPS)/views

eco1-views: $(ECO1_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(ECO1_VIEWS) check-views check-views-case

# sign-off of the ECO layout, after its build and own checks, then its views
SIGNOFF_ECO1 = signoff run signoff/$(DESIGN)_eco1.toml

signoff-eco1: eco1
	sha256sum $(ECO1_START).def $(ECO1_FLOW)/6_final.def
	$(SIGNOFF_ECO1) --out build/signoff/eco1 -j 8
	$(MAKE) --no-print-directory eco1-views

# testbench of the patched RTL, with coverage and mutants, for CI
eco1-bench: $(ECO1)/patched
	$(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_bench

