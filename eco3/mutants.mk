# mutants of the repair's lines
# Each mutant is the patched RTL with one sed edit, run on one test that must catch it: the run
# fails, or it hangs until the timeout. The unchanged RTL must pass every test that is used.
ECO3_MUTANTS = $(ECO3)/mutants
ECO3_MUTANT_NAMES :=
ECO3_MUTANT_MODELS = $(ECO3)/tb/macros/fakeram_256x64.v $(ECO3)/tb/macros/fakeram7_128x64.v \
    $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

.PHONY: eco3-mutants

# eco3_simulate RTL,TEST,LOG runs one test of the bench on a folder of RTL, and eco3_simulate_top
# RTL,TOP,TEST,LOG one test of a bench top: hpu_tb, or the take watch around it
ECO3_BENCH.hpu_tb = $(ECO3)/tb/hpu_tb.sv
ECO3_BENCH.hpu_take_watch_tb = $(ECO3)/tb/hpu_tb.sv eco3/take_watch_tb.sv
eco3_simulate_top = timeout 300 $(SIMULATE_RTL) $(2) $(1)/*.v $(ECO3_MUTANT_MODELS) $(ECO3_BENCH.$(2)) +test=$(3) > $(4) 2>&1
eco3_simulate = $(call eco3_simulate_top,$(1),hpu_tb,$(2),$(3))

# eco3_mutant NAME,FILE,TEST,SED EDIT[,TOP]
eco3_mutant = $(eval ECO3_MUTANT_NAMES += $(1))$(eval ECO3_MUTANT.$(1).file := $(2))$(eval \
    ECO3_MUTANT.$(1).test := $(3))$(eval ECO3_MUTANT.$(1).edit := $(4))$(eval ECO3_MUTANT.$(1).top := $(or $(5),hpu_tb))

# The take watch runs every test of the sign-off's bench on the unchanged RTL.
ECO3_WATCH_TESTS = workload core_reset ring_reset backpressure framing extremes templates ring random limits limit_changes

# configuration acknowledge through a core reset: cleared as in release 1.6, or held alone
$(call eco3_mutant,config_ack_cleared,hpu_ring_core.v,core_reset,s/cross_config_ack   <= cross_config_ack && config_request;/cross_config_ack   <= 1\x27b0;/)
$(call eco3_mutant,config_ack_held,hpu_ring_core.v,core_reset,s/cross_config_ack   <= cross_config_ack && config_request;/cross_config_ack   <= cross_config_ack;/)
# the take after the release under the kept acknowledge: left out, as in release 1.7, made the
# only take, or made to need both terms
$(call eco3_mutant,take_as_release17,hpu_ring_core.v,core_reset,s/(!cross_config_ack || cross_copy_request)/!cross_config_ack/)
$(call eco3_mutant,take_on_copy_only,hpu_ring_core.v,core_reset,s/(!cross_config_ack || cross_copy_request)/cross_copy_request/)
$(call eco3_mutant,take_needs_both,hpu_ring_core.v,core_reset,s/(!cross_config_ack || cross_copy_request)/(!cross_config_ack \&\& cross_copy_request)/)
# the take made whenever the request stands, the sign-off's survivor: the values are taken again in
# every cycle of a request, which no port shows, since the node's hold registers stay unchanged
# then; the take watch kills it
$(call eco3_mutant,take_while_held,hpu_ring_core.v,core_reset,s/(!cross_config_ack || cross_copy_request)/(1\x27b1 || cross_copy_request)/,hpu_take_watch_tb)
# the copy request out of the ring node's busy
$(call eco3_mutant,copy_not_busy,hpu_ring.v,core_reset,s/ || config_pending || copy_request;/ || config_pending;/)
# template write through a core reset: the acknowledge or the mark cleared in reset, as in
# release 1.6, or the request not stopped, whose rewrite after the release then starts a cycle
# early and is acknowledged before the edge that the phased releases of core_reset measure
$(call eco3_mutant,template_ack_cleared,hpu_ring_core.v,core_reset,s/cross_template_ack <= template_written;/cross_template_ack <= template_written \&\& !rst;/)
$(call eco3_mutant,template_mark_cleared,hpu_ring_core.v,core_reset,s/template_written <= 1\x27b1;/template_written <= 1\x27b1; else if (rst) template_written <= 1\x27b0;/)
$(call eco3_mutant,template_request_kept,hpu_ring_core.v,core_reset,s/template_request   <= !rst \&\& !template_written/template_request   <= !template_written/)

ECO3_MUTANT_VERDICTS = $(foreach name,$(ECO3_MUTANT_NAMES),$(ECO3_MUTANTS)/$(name)/verdict)
ECO3_MUTANT_REFERENCES = $(sort $(foreach name,$(ECO3_MUTANT_NAMES), \
    $(ECO3_MUTANTS)/reference/$(ECO3_MUTANT.$(name).top).$(ECO3_MUTANT.$(name).test).log) \
    $(foreach test,$(ECO3_WATCH_TESTS),$(ECO3_MUTANTS)/reference/hpu_take_watch_tb.$(test).log))

$(ECO3_MUTANTS)/reference/%.log: $(ECO3)/patched FORCE
	@mkdir -p $(@D)
	@$(call eco3_simulate_top,$(ECO3)/rtl,$(basename $*),$(patsubst .%,%,$(suffix $*)),$@) || true

# The verdict is killed when the run fails with a BENCH FAIL line or hangs. A run that fails
# without one (no compile, no vectors) gives no verdict, because it shows nothing of the mutant.
$(ECO3_MUTANTS)/%/verdict: $(ECO3)/patched FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp $(ECO3)/rtl/*.v $(@D)/rtl/
	@sed -e '$(ECO3_MUTANT.$*.edit)' $(ECO3)/rtl/$(ECO3_MUTANT.$*.file) > $(@D)/rtl/$(ECO3_MUTANT.$*.file)
	@if cmp -s $(ECO3)/rtl/$(ECO3_MUTANT.$*.file) $(@D)/rtl/$(ECO3_MUTANT.$*.file); then \
	    echo "$*: no verdict, the edit changes nothing in $(ECO3_MUTANT.$*.file)" > $@; \
	else \
	    $(call eco3_simulate_top,$(@D)/rtl,$(ECO3_MUTANT.$*.top),$(ECO3_MUTANT.$*.test),$(@D)/run.log); status=$$?; \
	    if [ $$status -eq 124 ]; then verdict="killed by $(ECO3_MUTANT.$*.test), hung"; \
	    elif [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(@D)/run.log; then \
	        verdict="killed by $(ECO3_MUTANT.$*.test), $$(grep -m 1 "BENCH FAIL" $(@D)/run.log | cut -c 1-110)"; \
	    elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(@D)/run.log; then \
	        verdict="survived $(ECO3_MUTANT.$*.test)"; \
	    else verdict="no verdict, $(ECO3_MUTANT.$*.test) ended with status $$status"; fi; \
	    echo "$*: $$verdict" > $@; \
	fi

eco3-mutants: $(ECO3)/patched $(ECO3_MUTANT_REFERENCES) $(ECO3_MUTANT_VERDICTS)
	@for log in $(ECO3_MUTANT_REFERENCES); do \
	    grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || { echo "$$log: the unchanged RTL fails"; exit 1; }; \
	done
	@for test in $(ECO3_WATCH_TESTS); do \
	    echo "$$test: $$(grep "^take watch" $(ECO3_MUTANTS)/reference/hpu_take_watch_tb.$$test.log)"; \
	done
	@cat $(ECO3_MUTANT_VERDICTS)
	@killed=$$(cat $(ECO3_MUTANT_VERDICTS) | grep -c ": killed by"); \
	echo "eco3 mutants: $$killed of $(words $(ECO3_MUTANT_NAMES)) killed"; \
	[ $$killed -eq $(words $(ECO3_MUTANT_NAMES)) ]
