# testbench of grade 2 at the clock periods of both grades
GRADE2_BENCH = $(GRADE2)/bench_periods
GRADE2_BENCH_PERIODS = 0.941 0.888
GRADE2_DESIGN = grade2/vanderhoof_hpu_grade2.json
grade2_design = $(shell python3 -c "import json, shlex; design = json.load(open('$(GRADE2_DESIGN)')); $(1)")
GRADE2_BENCH_SOURCES = $(call grade2_design,print(' '.join(design['files'] + design['bench']['files'])))
GRADE2_BENCH_TOP = $(call grade2_design,print(design['bench']['top']))
GRADE2_BENCH_RUNS = $(call grade2_design,print(' '.join(shlex.quote(run) for run in design['bench']['plusargs'])))
GRADE2_CELL_MODELS = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/macros/fakeram_256x64.v \
    tb/macros/fakeram7_128x64.v

.PHONY: grade2-bench-periods grade2-bench-periods-case

# build_bench FOLDER SOURCES builds the bench as the sign-off does, on four threads
build_bench = @mkdir -p $(1); verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
    -I$(GRADE2)/tb -I$(GRADE2)/rtl --top-module $(GRADE2_BENCH_TOP) --Mdir $(1)/obj -o bench \
    $(GRADE2_CELL_MODELS) $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# run_bench FOLDER PERIOD RUN runs one run from the project root, then prints its verdict and its
# race landings; a run passes only on a clean exit whose last line of its own is BENCH PASS
run_bench = name=$$(echo $(3) | tr -d '+' | tr ' ' ','); log=$(1)/$$name.$(2).log; \
    timeout 120 $(1)/obj/bench +verilator+seed+1 $(3) +period_ns=$(2) > $$log 2>&1; code=$$?; \
    verdict=$$(grep -v '^- ' $$log | tail -1); \
    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
        verdict="FAIL (exit $$code, $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log || echo no BENCH PASS))"; fi; \
    printf '%-20s %s  %s\n' $$name $(2) "$$verdict"; grep " race: " $$log | sed 's/^/    /'; \
    [ "$$verdict" = "BENCH PASS" ]

$(GRADE2_BENCH)/obj/bench: $(GRADE2)/patched $(GRADE2_DESIGN)
	rm -rf $(GRADE2_BENCH)/obj
	$(call build_bench,$(GRADE2_BENCH),$(GRADE2_BENCH_SOURCES))

grade2-bench-periods: $(GRADE2_BENCH)/obj/bench
	@status=0; for period in $(GRADE2_BENCH_PERIODS); do for run in $(GRADE2_BENCH_RUNS); do \
	    { $(call run_bench,$(GRADE2_BENCH),$$period,$$run); } || status=1; \
	done; done; exit $$status

# Each landing check must fail once: the ring reset race held for the count of the vectors, and the
# phase search limited to its former 200 clk edges, each at a period where it misses its window.
GRADE2_BENCH_CASE = $(GRADE2_BENCH)/case

grade2-bench-periods-case: $(GRADE2)/patched
	@mkdir -p $(GRADE2_BENCH_CASE)
	sed -e 's/race_row >= 0 && !ring_rst_n/race_row < -1/' \
	    -e 's/int limit = align_tries();/int limit = 200;/' $(GRADE2)/tb/hpu_tb.sv > $(GRADE2_BENCH_CASE)/hpu_tb.sv
	@test $$(diff $(GRADE2)/tb/hpu_tb.sv $(GRADE2_BENCH_CASE)/hpu_tb.sv | grep -c '^>') -eq 2
	$(call build_bench,$(GRADE2_BENCH_CASE),$(filter-out %/hpu_tb.sv,$(GRADE2_BENCH_SOURCES)) $(GRADE2_BENCH_CASE)/hpu_tb.sv)
	! { $(call run_bench,$(GRADE2_BENCH_CASE),0.888,+test=ring_reset); }
	grep "Assertion failed in hpu_tb.report_ring_race: ring reset values land" \
	    $(GRADE2_BENCH_CASE)/test=ring_reset.0.888.log
	! { $(call run_bench,$(GRADE2_BENCH_CASE),0.833,+test=core_reset); }
	grep "Assertion failed in hpu_tb.report_core_race: phased core release" \
	    $(GRADE2_BENCH_CASE)/test=core_reset.0.833.log
