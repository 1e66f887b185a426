# hand-off views of the final layout, in build/views
VIEWS = build/views
FINAL = $(FLOW)/6_final
CORNER_VIEWS = $(foreach process,ss tt ff,$(VIEWS)/$(DESIGN)_$(process).lib)
PHYSICAL_VIEWS = $(addprefix $(VIEWS)/$(DESIGN),.lef .sdc .v _physical.v _pins.txt)

.PHONY: views

run_view = @mkdir -p $(VIEWS); VIEW=$(1) FINAL=$(FINAL) $(LAYOUT) $(VIEWS)/$(1).log flow/views.tcl > /dev/null \
    || { tail -20 $(VIEWS)/$(1).log; exit 1; }

$(STAMPS)/views: $(FINAL).odb FORCE
	$(call stamp,$(FINAL).odb $(FINAL).spef $(COMMON) flow/views.tcl,$(LAYOUT))

$(PHYSICAL_VIEWS) &: $(STAMPS)/views
	$(call run_view,physical)

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views
	$(call run_view,$*)

# One extraction serves every corner, because the platform's extraction rules have one corner.
$(VIEWS)/$(DESIGN).spef: $(STAMPS)/views
	cp $(FINAL).spef $@

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	cp $< $@

views: $(PHYSICAL_VIEWS) $(CORNER_VIEWS) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds

# views read back: the abstract against the final DEF, the timing views at their own corners
VIEW_CHECKS = $(VIEWS)/checks
check_abstract = DEF=$(FINAL).def LEF=$(1) $(LAYOUT_CHECK) -log $(VIEW_CHECKS)/$(2).log \
    scripts/check_abstract.tcl > /dev/null
check_timing = SS=$(word 1,$(CORNER_VIEWS)) TT=$(word 2,$(CORNER_VIEWS)) FF=$(1) WORK=$(VIEW_CHECKS) \
    $(LAYOUT_CHECK) scripts/check_timing_views.tcl > $(VIEW_CHECKS)/$(2).log 2>&1

.PHONY: check-views check-views-case

check-views: views
	@mkdir -p $(VIEW_CHECKS)
	$(call check_abstract,$(VIEWS)/$(DESIGN).lef,abstract) \
	    || { tail -20 $(VIEW_CHECKS)/abstract.log; exit 1; }
	@tail -1 $(VIEW_CHECKS)/abstract.log
	$(call check_timing,$(word 3,$(CORNER_VIEWS)),timing) || { tail -20 $(VIEW_CHECKS)/timing.log; exit 1; }
	@sed -n '/^corner/,$$p' $(VIEW_CHECKS)/timing.log

# an abstract without scan_out[8] and with a wrong outline, and a slow view standing in for the
# fast one, must both fail
check-views-case: views
	@mkdir -p $(VIEW_CHECKS)
	sed -e '/^  PIN scan_out\[8\]$$/,/^  END scan_out\[8\]$$/d' -e 's/^  SIZE .*/  SIZE 100 BY 100 ;/' \
	    $(VIEWS)/$(DESIGN).lef > $(VIEW_CHECKS)/bad_abstract.lef
	! $(call check_abstract,$(VIEW_CHECKS)/bad_abstract.lef,abstract_case)
	grep "scan_out\[8\] is missing from the abstract" $(VIEW_CHECKS)/abstract_case.log
	sed 's/^library ($(DESIGN)_ss)/library ($(DESIGN)_ff)/' $(VIEWS)/$(DESIGN)_ss.lib > $(VIEW_CHECKS)/slow_as_fast.lib
	! $(call check_timing,$(VIEW_CHECKS)/slow_as_fast.lib,timing_case)
	grep "clock to output does not fall" $(VIEW_CHECKS)/timing_case.log
