# mutants of the release 1.4 lines
# Each mutant is the patched RTL with one sed edit, run on one bench test that must catch it: the
# run fails, or it hangs until the timeout. The unchanged RTL must pass every test that is used.
# make -j 4 eco2-mutants runs four at once.
ECO2_MUTANTS = $(ECO2)/mutants
ECO2_MUTANT_NAMES :=
ECO2_MUTANT_MODELS = $(ECO2)/tb/macros/fakeram_256x64.v $(ECO2)/tb/macros/fakeram7_128x64.v \
    $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
ECO2_BENCH.hpu_tb = $(ECO2)/tb/hpu_tb.sv
ECO2_BENCH.hpu_mutants_tb = $(ECO2)/tests/mutants/hpu_mutants_tb.sv

.PHONY: eco2-mutants

# eco2_mutant NAME,FILE,BENCH TOP,TEST,SED EDIT
eco2_mutant = $(eval ECO2_MUTANT_NAMES += $(1))$(eval ECO2_MUTANT.$(1).file := $(2))$(eval \
    ECO2_MUTANT.$(1).top := $(3))$(eval ECO2_MUTANT.$(1).test := $(4))$(eval ECO2_MUTANT.$(1).edit := $(5))

# range test
$(call eco2_mutant,range_upper_bits,hpu_input.v,hpu_tb,extremes,s/<= &hist_tdata\[15:12\]/<= \&hist_tdata[15:13]/)
$(call eco2_mutant,range_lower_bits,hpu_input.v,hpu_tb,extremes,s/<= &hist_tdata\[15:12\]/<= \&hist_tdata[14:12]/)
$(call eco2_mutant,range_wide,hpu_input.v,hpu_tb,extremes,s/<= &hist_tdata\[15:12\]/<= \&hist_tdata[15:11]/)
$(call eco2_mutant,range_or,hpu_input.v,hpu_tb,workload,s/<= &hist_tdata\[15:12\]/<= |hist_tdata[15:12]/)
$(call eco2_mutant,range_inverted,hpu_input.v,hpu_tb,workload,s/<= &hist_tdata\[15:12\]/<= ~\&hist_tdata[15:12]/)
$(call eco2_mutant,range_late,hpu_input.v,hpu_tb,extremes,s/<= &hist_tdata\[15:12\]/<= \&beat_data[15:12]/)

# drop and claim
$(call eco2_mutant,drop_inverted,hpu_input.v,hpu_tb,framing,s/range_drop = allocate & beat_out_of_range/range_drop = allocate \& !beat_out_of_range/)
$(call eco2_mutant,drop_any_beat,hpu_input.v,hpu_tb,framing,s/range_drop = allocate &/range_drop = beat \&/)
$(call eco2_mutant,claim_allocate,hpu_input.v,hpu_tb,framing,s/claim *= allocate & !beat_out_of_range/claim = allocate/)
$(call eco2_mutant,claim_inverted,hpu_input.v,hpu_tb,workload,s/claim *= allocate & !beat_out_of_range/claim = allocate \& beat_out_of_range/)
$(call eco2_mutant,claim_header,hpu_input.v,hpu_tb,framing,s/claim *= allocate &/claim = is_header \&/)
$(call eco2_mutant,taken_allocate,hpu_input.v,hpu_tb,framing,s/taken *= claim &/taken = allocate \&/)

# receiver state after a header out of range
$(call eco2_mutant,discard_header,hpu_input.v,hpu_tb,framing,s/? RX_DISCARD : RX_BINS/? RX_HEADER : RX_BINS/)
$(call eco2_mutant,discard_bins,hpu_input.v,hpu_tb,extremes,s/? RX_DISCARD : RX_BINS/? RX_BINS : RX_BINS/)

# framing error pulse
$(call eco2_mutant,error_no_range,hpu_input.v,hpu_tb,framing,s/ | range_drop;/;/)
$(call eco2_mutant,error_and,hpu_input.v,hpu_tb,framing,s/drop_late | range_drop/drop_late \& range_drop/)
$(call eco2_mutant,count_no_range,hpu_input.v,hpu_mutants_tb,framing_count,s/ | range_drop;/;/)

# revision byte of ID
$(call eco2_mutant,revision_old,hpu_ring.v,hpu_tb,ring,s/REVISION *= 8.h02;/REVISION = 1;/)
$(call eco2_mutant,revision_bit0,hpu_ring.v,hpu_tb,ring,s/REVISION *= 8.h02;/REVISION = 3;/)
$(call eco2_mutant,revision_bit1,hpu_ring.v,hpu_tb,ring,s/REVISION *= 8.h02;/REVISION = 0;/)
$(call eco2_mutant,revision_bit7,hpu_ring.v,hpu_tb,ring,s/REVISION *= 8.h02;/REVISION = 130;/)

ECO2_MUTANT_VERDICTS = $(foreach name,$(ECO2_MUTANT_NAMES),$(ECO2_MUTANTS)/$(name)/verdict)
ECO2_MUTANT_REFERENCES = $(sort $(foreach name,$(ECO2_MUTANT_NAMES), \
    $(ECO2_MUTANTS)/reference/$(ECO2_MUTANT.$(name).top).$(ECO2_MUTANT.$(name).test).log))

# eco2_simulate RTL,TOP,TEST,LOG runs one test of a bench on a folder of RTL
eco2_simulate = timeout 300 $(SIMULATE_RTL) $(2) $(1)/*.v $(ECO2_MUTANT_MODELS) $(ECO2_BENCH.$(2)) \
    +test=$(3) > $(4) 2>&1

$(ECO2_MUTANTS)/reference/%.log: $(ECO2)/patched FORCE
	@mkdir -p $(@D)
	@$(call eco2_simulate,$(ECO2)/rtl,$(basename $*),$(patsubst .%,%,$(suffix $*)),$@) || true

# The verdict is killed when the run fails with a BENCH FAIL line or hangs. A run that fails
# without one (no compile, no vectors) gives no verdict, because it shows nothing of the mutant.
$(ECO2_MUTANTS)/%/verdict: mutant_file = $(ECO2_MUTANT.$*.file)
$(ECO2_MUTANTS)/%/verdict: mutant_test = $(ECO2_MUTANT.$*.test)

$(ECO2_MUTANTS)/%/verdict: $(ECO2)/patched FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp $(ECO2)/rtl/*.v $(@D)/rtl/
	@sed -e '$(ECO2_MUTANT.$*.edit)' $(ECO2)/rtl/$(mutant_file) > $(@D)/rtl/$(mutant_file)
	@if cmp -s $(ECO2)/rtl/$(mutant_file) $(@D)/rtl/$(mutant_file); then \
	    echo "$*: no verdict, the edit changes nothing in $(mutant_file)" > $@; \
	else \
	    $(call eco2_simulate,$(@D)/rtl,$(ECO2_MUTANT.$*.top),$(mutant_test),$(@D)/run.log); status=$$?; \
	    if [ $$status -eq 124 ]; then verdict="killed by $(mutant_test), hung"; \
	    elif [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(@D)/run.log; then \
	        verdict="killed by $(mutant_test), $$(grep -m 1 "BENCH FAIL" $(@D)/run.log | cut -c 1-110)"; \
	    elif [ $$status -eq 0 ] && tail -1 $(@D)/run.log | grep -q "^BENCH PASS"; then \
	        verdict="survived $(mutant_test)"; \
	    else verdict="no verdict, $(mutant_test) ended with status $$status"; fi; \
	    echo "$*: $$verdict" > $@; \
	fi

eco2-mutants: $(ECO2)/patched $(ECO2_MUTANT_REFERENCES) $(ECO2_MUTANT_VERDICTS)
	@status=0; for log in $(ECO2_MUTANT_REFERENCES); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: the unchanged RTL fails"; status=1; }; \
	done; \
	cat $(ECO2_MUTANT_VERDICTS); \
	killed=$$(cat $(ECO2_MUTANT_VERDICTS) | grep -c ": killed by"); \
	echo "eco2 mutants: $$killed of $(words $(ECO2_MUTANT_NAMES)) killed"; \
	[ $$status -eq 0 ] && [ $$killed -eq $(words $(ECO2_MUTANT_NAMES)) ]
