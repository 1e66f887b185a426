# mutants of the release 1.5 lines
# Each mutant is the patched RTL with one sed edit, run on one bench test that must catch it: the
# run fails, or it hangs until the timeout. The unchanged RTL must pass every test that is used.
# make -j 4 taps12-mutants runs four at once.
TAPS12 ?= build/taps12
taps12_comma := ,
TAPS12_MUTANTS = $(TAPS12)/mutants
TAPS12_MUTANT_NAMES :=
TAPS12_MUTANT_MODELS = $(TAPS12)/tb/macros/fakeram_256x64.v $(TAPS12)/tb/macros/fakeram7_128x64.v \
    $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
TAPS12_BENCH.hpu_tb = $(TAPS12)/tb/hpu_tb.sv
TAPS12_BENCH.hpu_mutants_tb = $(TAPS12)/tests/mutants/hpu_mutants_tb.sv
TAPS12_BENCH.hpu_template_store_tb = $(TAPS12)/tb/hpu_tb.sv $(TAPS12)/tests/mutants/hpu_template_store_tb.sv

# The template store bench wraps hpu_tb and watches the memory's pins by hierarchical reference,
# which the sign-off bench may not do. It runs every test of the sign-off bench on the unchanged RTL.
TAPS12_STORE_TESTS = workload core_reset ring_reset backpressure framing extremes templates ring random \
    limits limit_changes

.PHONY: taps12-mutants

# taps12_mutant NAME,FILE,BENCH TOP,TEST,SED EDIT
taps12_mutant = $(eval TAPS12_MUTANT_NAMES += $(1))$(eval TAPS12_MUTANT.$(1).file := $(2))$(eval \
    TAPS12_MUTANT.$(1).top := $(3))$(eval TAPS12_MUTANT.$(1).test := $(4))$(eval TAPS12_MUTANT.$(1).edit := $(5))

# write guard against the template reads
$(call taps12_mutant,guard_short,hpu_sequencer.v,hpu_tb,templates,s/(step <= TEMPLATE_LAST - 10.d1)/(step <= TEMPLATE_LAST - 10\x27d2)/)
$(call taps12_mutant,guard_none,hpu_sequencer.v,hpu_tb,templates,s/ & !reads_ahead & / \& /)
$(call taps12_mutant,guard_start,hpu_sequencer.v,hpu_tb,templates,s/ & !reads_ahead & !start_next;/ \& !reads_ahead;/)
$(call taps12_mutant,blocks_none,hpu_sequencer.v,hpu_tb,templates,s/write_blocks = (WORDS > 2) & template_write;/write_blocks = 1\x27b0;/)
$(call taps12_mutant,blocks_late,hpu_sequencer.v,hpu_tb,templates,s/write_blocks = (WORDS > 2) & template_write;/write_blocks = write_state == WRITE_HIGH;/)
$(call taps12_mutant,start_unblocked,hpu_sequencer.v,hpu_tb,templates,s/ & !write_blocks;/;/)

# write states and acknowledge
$(call taps12_mutant,high_to_done,hpu_sequencer.v,hpu_tb,workload,s/? WRITE_TOP : WRITE_DONE;/? WRITE_DONE : WRITE_DONE;/)
$(call taps12_mutant,top_loops,hpu_sequencer.v,hpu_tb,workload,s/(WORDS > 2 && write_state == WRITE_TOP) ? WRITE_DONE/(WORDS > 2 \&\& write_state == WRITE_TOP) ? WRITE_LOW/)
$(call taps12_mutant,last_high,hpu_sequencer.v,hpu_tb,core_reset,s/WRITE_LAST = (WORDS > 2) ? WRITE_TOP/WRITE_LAST = (WORDS > 2) ? WRITE_HIGH/)
$(call taps12_mutant,top_no_write,hpu_sequencer.v,hpu_tb,workload,s/ | (write_state == WRITE_TOP);/;/)

# store words and address
$(call taps12_mutant,read_word,hpu_sequencer.v,hpu_tb,workload,s/read_word     = step\[1:0\] - 2.d1/read_word     = step[1:0]/)
$(call taps12_mutant,write_word_top,hpu_sequencer.v,hpu_tb,workload,s/(write_state == WRITE_TOP) ? 2.d2/(write_state == WRITE_TOP) ? 2\x27d3/)
$(call taps12_mutant,write_word_low,hpu_sequencer.v,hpu_tb,workload,s/(write_state == WRITE_HIGH) ? 2.d1 : 2.d0/(write_state == WRITE_HIGH) ? 2\x27d1 : 2\x27d1/)
$(call taps12_mutant,write_data,hpu_sequencer.v,hpu_tb,workload,s/template_data\[64\*write_word +: 64\]/template_data[32*write_word +: 64]/)
$(call taps12_mutant,write_address,hpu_sequencer.v,hpu_tb,workload,s/{template_number$(taps12_comma) write_word}/{template_select$(taps12_comma) write_word}/)
$(call taps12_mutant,read_address,hpu_sequencer.v,hpu_tb,workload,s/{template_select$(taps12_comma) read_word}/{template_number$(taps12_comma) read_word}/)
$(call taps12_mutant,read_steps,hpu_sequencer.v,hpu_tb,workload,s/(step >= TEMPLATE_LOW) & (step <= TEMPLATE_LAST)/(step >= TEMPLATE_LOW) \& (step < TEMPLATE_LAST)/)
$(call taps12_mutant,template_last,hpu_sequencer.v,hpu_tb,workload,s/TEMPLATE_LAST = WORDS;/TEMPLATE_LAST = 10\x27d2;/)
$(call taps12_mutant,read_step_zero,hpu_sequencer.v,hpu_template_store_tb,workload,s/running & (step >= TEMPLATE_LOW) & (step <= TEMPLATE_LAST)/running \& (step >= 10\x27d0) \& (step <= TEMPLATE_LAST)/)

# template capture
$(call taps12_mutant,capture_late,hpu_sequencer.v,hpu_tb,workload,s/TEMPLATE_LOW + word\[9:0\] + 10.d1/TEMPLATE_LOW + word[9:0] + 10\x27d2/)
$(call taps12_mutant,capture_two,hpu_sequencer.v,hpu_tb,workload,s/word < WORDS;/word < 2;/)

# ring registers
$(call taps12_mutant,revision_old,hpu_ring.v,hpu_tb,ring,s/REVISION  = WIDE ? 8.h03/REVISION  = WIDE ? 8\x27h02/)
$(call taps12_mutant,revision_bit2,hpu_ring.v,hpu_tb,ring,s/REVISION  = WIDE ? 8.h03/REVISION  = WIDE ? 8\x27h07/)
$(call taps12_mutant,data4_address,hpu_ring.v,hpu_tb,ring,s/ADDRESS_TEMPLATE_DATA4 = 8.h0B/ADDRESS_TEMPLATE_DATA4 = 8\x27h0D/)
$(call taps12_mutant,data5_address,hpu_ring.v,hpu_tb,ring,s/ADDRESS_TEMPLATE_DATA5 = 8.h0C/ADDRESS_TEMPLATE_DATA5 = 8\x27h0E/)
$(call taps12_mutant,data45_unreadable,hpu_ring.v,hpu_tb,ring,/WIDE && .beat_address/$(taps12_comma)/end/ s/readable   = 1.b1/readable   = 1\x27b0/)
$(call taps12_mutant,data45_unwritable,hpu_ring.v,hpu_tb,ring,/WIDE && .beat_address/$(taps12_comma)/end/ s/writable   = 1.b1/writable   = 1\x27b0/)
$(call taps12_mutant,data45_read_swap,hpu_ring.v,hpu_tb,ring,s/? template_data4 : template_data5/? template_data5 : template_data4/)
$(call taps12_mutant,data4_write,hpu_ring.v,hpu_tb,workload,s/if (beat_address == ADDRESS_TEMPLATE_DATA4)/if (beat_address == ADDRESS_TEMPLATE_DATA5)/)
$(call taps12_mutant,data5_reset,hpu_ring.v,hpu_tb,ring_reset,s/data5 <= 32.d0;/data5 <= 32\x27d1;/)
$(call taps12_mutant,words_order,hpu_ring.v,hpu_tb,workload,s/{template_data5$(taps12_comma) template_data4$(taps12_comma)/{template_data4$(taps12_comma) template_data5$(taps12_comma)/)
$(call taps12_mutant,cross_narrow,hpu_ring.v,hpu_tb,workload,s/template_words\[TEMPLATE_BITS-1:0\]/template_words[127:0]/)

# parameters
$(call taps12_mutant,width_less,hpu_filter.v,hpu_tb,workload,s/? 16 : TEMPLATE_BITS \/ TAPS$(taps12_comma)/? 16 : TEMPLATE_BITS \/ TAPS - 1$(taps12_comma)/)
$(call taps12_mutant,top_narrow,vanderhoof_hpu.v,hpu_tb,workload,s/TEMPLATE_BITS = 192/TEMPLATE_BITS = 128/)

TAPS12_MUTANT_VERDICTS = $(foreach name,$(TAPS12_MUTANT_NAMES),$(TAPS12_MUTANTS)/$(name)/verdict)
TAPS12_MUTANT_REFERENCES = $(sort $(foreach name,$(TAPS12_MUTANT_NAMES), \
    $(TAPS12_MUTANTS)/reference/$(TAPS12_MUTANT.$(name).top).$(TAPS12_MUTANT.$(name).test).log) \
    $(foreach test,$(TAPS12_STORE_TESTS),$(TAPS12_MUTANTS)/reference/hpu_template_store_tb.$(test).log))

# taps12_simulate RTL,TOP,TEST,LOG runs one test of a bench on a folder of RTL
taps12_simulate = timeout 300 $(SIMULATE_RTL) $(2) $(1)/*.v $(TAPS12_MUTANT_MODELS) $(TAPS12_BENCH.$(2)) \
    +test=$(3) > $(4) 2>&1

$(TAPS12_MUTANTS)/reference/%.log: $(TAPS12)/patched FORCE
	@mkdir -p $(@D)
	@$(call taps12_simulate,$(TAPS12)/rtl,$(basename $*),$(patsubst .%,%,$(suffix $*)),$@) || true

# The verdict is killed when the run fails with a BENCH FAIL line or hangs. A run that fails
# without one (no compile, no vectors) gives no verdict, because it shows nothing of the mutant.
$(TAPS12_MUTANTS)/%/verdict: mutant_file = $(TAPS12_MUTANT.$*.file)
$(TAPS12_MUTANTS)/%/verdict: mutant_test = $(TAPS12_MUTANT.$*.test)

$(TAPS12_MUTANTS)/%/verdict: $(TAPS12)/patched FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp $(TAPS12)/rtl/*.v $(@D)/rtl/
	@sed -e '$(TAPS12_MUTANT.$*.edit)' $(TAPS12)/rtl/$(mutant_file) > $(@D)/rtl/$(mutant_file)
	@if cmp -s $(TAPS12)/rtl/$(mutant_file) $(@D)/rtl/$(mutant_file); then \
	    echo "$*: no verdict, the edit changes nothing in $(mutant_file)" > $@; \
	else \
	    $(call taps12_simulate,$(@D)/rtl,$(TAPS12_MUTANT.$*.top),$(mutant_test),$(@D)/run.log); status=$$?; \
	    if [ $$status -eq 124 ]; then verdict="killed by $(mutant_test), hung"; \
	    elif [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(@D)/run.log; then \
	        verdict="killed by $(mutant_test), $$(grep -m 1 "BENCH FAIL" $(@D)/run.log | cut -c 1-110)"; \
	    elif [ $$status -eq 0 ] && tail -1 $(@D)/run.log | grep -q "^BENCH PASS"; then \
	        verdict="survived $(mutant_test)"; \
	    else verdict="no verdict, $(mutant_test) ended with status $$status"; fi; \
	    echo "$*: $$verdict" > $@; \
	fi

taps12-mutants: $(TAPS12)/patched $(TAPS12_MUTANT_REFERENCES) $(TAPS12_MUTANT_VERDICTS)
	@status=0; for log in $(TAPS12_MUTANT_REFERENCES); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: the unchanged RTL fails"; status=1; }; \
	done; \
	cat $(TAPS12_MUTANT_VERDICTS); \
	killed=$$(cat $(TAPS12_MUTANT_VERDICTS) | grep -c ": killed by"); \
	echo "taps12 mutants: $$killed of $(words $(TAPS12_MUTANT_NAMES)) killed"; \
	[ $$status -eq 0 ] && [ $$killed -eq $(words $(TAPS12_MUTANT_NAMES)) ]
