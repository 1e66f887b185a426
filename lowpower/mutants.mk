# mutants of the release 1.6 lines
# Each mutant is the patched RTL with one sed edit, run on one test that must catch it: the run
# fails, or it hangs until the timeout. The unchanged RTL must pass every test that is used.
# make -j 4 lowpower-mutants runs four at once.
lowpower_comma := ,
LOWPOWER_MUTANTS = $(LOWPOWER)/mutants
LOWPOWER_MUTANT_NAMES :=
LOWPOWER_MUTANT_MODELS = $(LOWPOWER)/tb/macros/fakeram_256x64.v $(LOWPOWER)/tb/macros/fakeram7_128x64.v \
    $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
LOWPOWER_BENCH.hpu_tb = $(LOWPOWER)/tb/hpu_tb.sv
LOWPOWER_BENCH.hpu_macro_clock_tb = $(LOWPOWER)/tb/hpu_tb.sv lowpower/macro_clock_tb.sv

# The macro clock bench wraps hpu_tb and counts each SRAM's clock edges and accesses by
# hierarchical reference. It runs every test of the sign-off bench on the unchanged RTL, and
# its test shift holds scan_en high for 64 cycles with the design idle in reset.
LOWPOWER_PROBE_TESTS = workload core_reset ring_reset backpressure framing extremes templates ring random \
    limits limit_changes shift
LOWPOWER_PLUSARGS.shift = +test=workload +shift_cycles=64

.PHONY: lowpower-mutants

# lowpower_mutant NAME,FILE,BENCH TOP,TEST,SED EDIT
lowpower_mutant = $(eval LOWPOWER_MUTANT_NAMES += $(1))$(eval LOWPOWER_MUTANT.$(1).file := $(2))$(eval \
    LOWPOWER_MUTANT.$(1).top := $(3))$(eval LOWPOWER_MUTANT.$(1).test := $(4))$(eval LOWPOWER_MUTANT.$(1).edit := $(5))

# clock gate of the SRAM wrapper
$(call lowpower_mutant,enable_high,sram_256x64.v,hpu_macro_clock_tb,workload,s/\.enable      (chip_enable)/.enable      (1\x27b1)/)
$(call lowpower_mutant,enable_low,sram_256x64.v,hpu_tb,workload,s/\.enable      (chip_enable)/.enable      (1\x27b0)/)
$(call lowpower_mutant,test_enable_high,sram_256x64.v,hpu_macro_clock_tb,workload,s/\.test_enable (test_enable)/.test_enable (1\x27b1)/)
$(call lowpower_mutant,test_enable_low,sram_256x64.v,hpu_macro_clock_tb,shift,s/\.test_enable (test_enable)/.test_enable (1\x27b0)/)
$(call lowpower_mutant,ungated,sram_256x64.v,hpu_macro_clock_tb,workload,s/\.clk     (ram_clk)/.clk     (clk)/)

# scan_en from the top
$(call lowpower_mutant,input_scan_low,vanderhoof_hpu.v,hpu_macro_clock_tb,shift,/hpu_input u_input (/$(lowpower_comma)/);/ s/(scan_en)/(1\x27b0)/)
$(call lowpower_mutant,input_scan_high,vanderhoof_hpu.v,hpu_macro_clock_tb,workload,/hpu_input u_input (/$(lowpower_comma)/);/ s/(scan_en)/(1\x27b1)/)
$(call lowpower_mutant,sequencer_scan_low,vanderhoof_hpu.v,hpu_macro_clock_tb,shift,/ u_sequencer (/$(lowpower_comma)/);/ s/(scan_en)/(1\x27b0)/)
$(call lowpower_mutant,sequencer_scan_high,vanderhoof_hpu.v,hpu_macro_clock_tb,workload,/ u_sequencer (/$(lowpower_comma)/);/ s/(scan_en)/(1\x27b1)/)

# scan_en into the wrappers; bank_3_scan_inverted is the sign-off's survivor, the test enable
# inverted at bank 3's gate alone, whose SRAM then clocks in every cycle
$(call lowpower_mutant,bank_3_scan_inverted,hpu_input.v,hpu_macro_clock_tb,workload,s/\.test_enable  (scan_en)/.test_enable  ((b == 3) ^ scan_en)/)
$(call lowpower_mutant,bank_scan_low,hpu_input.v,hpu_macro_clock_tb,shift,s/\.test_enable  (scan_en)/.test_enable  (1\x27b0)/)
$(call lowpower_mutant,template_scan_low,hpu_sequencer.v,hpu_macro_clock_tb,shift,s/\.test_enable  (scan_en)/.test_enable  (1\x27b0)/)

LOWPOWER_MUTANT_VERDICTS = $(foreach name,$(LOWPOWER_MUTANT_NAMES),$(LOWPOWER_MUTANTS)/$(name)/verdict)
LOWPOWER_MUTANT_REFERENCES = $(sort $(foreach name,$(LOWPOWER_MUTANT_NAMES), \
    $(LOWPOWER_MUTANTS)/reference/$(LOWPOWER_MUTANT.$(name).top).$(LOWPOWER_MUTANT.$(name).test).log) \
    $(foreach test,$(LOWPOWER_PROBE_TESTS),$(LOWPOWER_MUTANTS)/reference/hpu_macro_clock_tb.$(test).log))

# lowpower_simulate RTL,TOP,TEST,LOG runs one test of a bench on a folder of RTL
lowpower_simulate = timeout 300 $(SIMULATE_RTL) $(2) $(1)/*.v $(LOWPOWER_MUTANT_MODELS) $(LOWPOWER_BENCH.$(2)) \
    $(or $(LOWPOWER_PLUSARGS.$(3)),+test=$(3)) > $(4) 2>&1

# hpu_tb reads its vectors from the 12-tap build, so that build's sources are made first
$(LOWPOWER_MUTANTS)/reference/%.log: $(LOWPOWER)/patched $(TAPS12)/patched FORCE
	@mkdir -p $(@D)
	@$(call lowpower_simulate,$(LOWPOWER)/rtl,$(basename $*),$(patsubst .%,%,$(suffix $*)),$@) || true

# The verdict is killed when the run fails with a BENCH FAIL line or hangs. A run that fails
# without one (no compile, no vectors) gives no verdict, because it shows nothing of the mutant.
$(LOWPOWER_MUTANTS)/%/verdict: mutant_file = $(LOWPOWER_MUTANT.$*.file)
$(LOWPOWER_MUTANTS)/%/verdict: mutant_test = $(LOWPOWER_MUTANT.$*.test)

$(LOWPOWER_MUTANTS)/%/verdict: $(LOWPOWER)/patched $(TAPS12)/patched FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp $(LOWPOWER)/rtl/*.v $(@D)/rtl/
	@sed -e '$(LOWPOWER_MUTANT.$*.edit)' $(LOWPOWER)/rtl/$(mutant_file) > $(@D)/rtl/$(mutant_file)
	@if cmp -s $(LOWPOWER)/rtl/$(mutant_file) $(@D)/rtl/$(mutant_file); then \
	    echo "$*: no verdict, the edit changes nothing in $(mutant_file)" > $@; \
	else \
	    $(call lowpower_simulate,$(@D)/rtl,$(LOWPOWER_MUTANT.$*.top),$(mutant_test),$(@D)/run.log); status=$$?; \
	    if [ $$status -eq 124 ]; then verdict="killed by $(mutant_test), hung"; \
	    elif [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(@D)/run.log; then \
	        verdict="killed by $(mutant_test), $$(grep -m 1 "BENCH FAIL" $(@D)/run.log | cut -c 1-110)"; \
	    elif [ $$status -eq 0 ] && tail -1 $(@D)/run.log | grep -q "^BENCH PASS"; then \
	        verdict="survived $(mutant_test)"; \
	    else verdict="no verdict, $(mutant_test) ended with status $$status"; fi; \
	    echo "$*: $$verdict" > $@; \
	fi

lowpower-mutants: $(LOWPOWER)/patched $(LOWPOWER_MUTANT_REFERENCES) $(LOWPOWER_MUTANT_VERDICTS)
	@status=0; for log in $(LOWPOWER_MUTANT_REFERENCES); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: the unchanged RTL fails"; status=1; }; \
	done; \
	cat $(LOWPOWER_MUTANT_VERDICTS); \
	killed=$$(cat $(LOWPOWER_MUTANT_VERDICTS) | grep -c ": killed by"); \
	echo "lowpower mutants: $$killed of $(words $(LOWPOWER_MUTANT_NAMES)) killed"; \
	[ $$status -eq 0 ] && [ $$killed -eq $(words $(LOWPOWER_MUTANT_NAMES)) ]
