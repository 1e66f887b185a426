# hand-off views of the final layout, in build/views
VIEWS = build/views
VIEWS_STAMP = $(STAMPS)/views
FINAL = $(FLOW)/6_final
MODES = func shift
CORNER_VIEWS = $(foreach process,ss tt ff,$(VIEWS)/$(DESIGN)_$(process).lib)
SDC_VIEWS = $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
PHYSICAL_VIEWS = $(addprefix $(VIEWS)/$(DESIGN),.lef .v _physical.v _pins.txt)

.PHONY: views

run_view = @mkdir -p $(VIEWS); VIEW=$(1) VIEWS=$(VIEWS) FINAL=$(FINAL) $(LAYOUT) $(VIEWS)/$(1).log flow/views.tcl > /dev/null \
    || { tail -20 $(VIEWS)/$(1).log; exit 1; }

$(VIEWS_STAMP): $(FINAL).odb FORCE
	$(call stamp,$(FINAL).odb $(FINAL).spef $(COMMON) flow/views.tcl,$(LAYOUT))

$(PHYSICAL_VIEWS) &: $(VIEWS_STAMP)
	$(call run_view,physical)

# boundary constraints, one session for each mode
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS_STAMP)
	$(call run_view,$*)

# timing views, one session for each corner
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_STAMP)
	$(call run_view,$*)

# One extraction serves every corner, because the platform's extraction rules have one corner.
$(VIEWS)/$(DESIGN).spef: $(VIEWS_STAMP)
	cp $(FINAL).spef $@

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	cp $< $@

# scan chains in shift order, from scan_in to scan_out, traced through the final netlist
$(VIEWS)/$(DESIGN)_scan_chains.txt: $(VIEWS_STAMP) scripts/scan_chains.py
	@mkdir -p $(VIEWS)/checks
	python3 scripts/scan_chains.py $(FINAL).v --report $@ --package $(VIEWS)/checks/scan_chains.sv

views: $(PHYSICAL_VIEWS) $(SDC_VIEWS) $(CORNER_VIEWS) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds \
    $(VIEWS)/$(DESIGN)_scan_chains.txt

# views read back
# The abstract is compared with the final DEF. Each timing view is compared at its own corner with
# the block's timing at the same ports, the block timed in one session and the view in the next.
# Each boundary SDC is read on the logical netlist.
VIEW_CHECKS = $(VIEWS)/checks
check_abstract = DEF=$(FINAL).def LEF=$(1) $(LAYOUT_CHECK) -log $(VIEW_CHECKS)/$(2).log \
    scripts/check_abstract.tcl > /dev/null
# check_timing SIDE CORNER VIEW FOLDER times the block or a view at one corner, with its log and
# figures in FOLDER
check_timing = SIDE=$(1) CORNER=$(2) VIEW=$(3) FINAL=$(FINAL) WORK=$(4) $(LAYOUT_CHECK) \
    -log $(4)/$(1)_$(2).log scripts/check_timing_views.tcl > /dev/null
# check_sdc SDC LOG passes only if the session ends and its log can be read and holds no warning
# or error
check_sdc = { SDC=$(1) NETLIST=$(VIEWS)/$(DESIGN).v $(LAYOUT_CHECK) -log $(2) scripts/check_boundary_sdc.tcl \
    > /dev/null && grep -q "^check_boundary_sdc: .* read on" $(2) && { grep -E "WARNING|ERROR" $(2); test $$? -eq 1; }; }

.PHONY: check-views check-views-case

check-views: views
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $(VIEW_CHECKS)/*.txt
	$(call check_abstract,$(VIEWS)/$(DESIGN).lef,abstract) \
	    || { tail -20 $(VIEW_CHECKS)/abstract.log; exit 1; }
	@grep "^outline" $(VIEW_CHECKS)/abstract.log
	@tail -1 $(VIEW_CHECKS)/abstract.log
	@for corner in ss tt ff; do \
	    $(call check_timing,block,$$corner,,$(VIEW_CHECKS)) \
	        || { tail -20 $(VIEW_CHECKS)/block_$$corner.log; exit 1; }; \
	    $(call check_timing,view,$$corner,$(VIEWS)/$(DESIGN)_$$corner.lib,$(VIEW_CHECKS)) \
	        || { tail -30 $(VIEW_CHECKS)/view_$$corner.log; exit 1; }; \
	    sed -n '/^port /,$$p' $(VIEW_CHECKS)/view_$$corner.log; \
	done
	@for mode in $(MODES); do \
	    $(call check_sdc,$(VIEWS)/$(DESIGN)_$$mode.sdc,$(VIEW_CHECKS)/sdc_$$mode.log) \
	        || { tail -5 $(VIEW_CHECKS)/sdc_$$mode.log; exit 1; }; \
	    tail -1 $(VIEW_CHECKS)/sdc_$$mode.log; \
	done

# Each read-back check must fail on a bad view: an abstract without scan_out[8] and with a wrong
# outline, one with a pin moved to another edge and another to another layer, the slow view
# standing in for the fast one, and constraints with a port that the block lacks or an option
# that the command lacks.
VIEW_CASES = $(VIEW_CHECKS)/cases

check-views-case: views
	@mkdir -p $(VIEW_CASES)
	@rm -f $(VIEW_CASES)/*.txt
	sed -e '/^  PIN scan_out\[8\]$$/,/^  END scan_out\[8\]$$/d' -e 's/^  SIZE .*/  SIZE 100 BY 100 ;/' \
	    $(VIEWS)/$(DESIGN).lef > $(VIEW_CASES)/bad_abstract.lef
	! $(call check_abstract,$(VIEW_CASES)/bad_abstract.lef,cases/abstract)
	grep "scan_out\[8\] is missing from the abstract" $(VIEW_CASES)/abstract.log
	grep "^outline 100000 x 100000 against a die" $(VIEW_CASES)/abstract.log
	sed -e '/^  PIN echo_tdata\[0\]$$/,/^  END echo_tdata\[0\]$$/s/RECT .*/RECT  0 3.168 0.084 3.192 ;/' \
	    -e '/^  PIN clk$$/,/^  END clk$$/s/LAYER M5 ;/LAYER M4 ;/' $(VIEWS)/$(DESIGN).lef > $(VIEW_CASES)/moved_pins.lef
	! $(call check_abstract,$(VIEW_CASES)/moved_pins.lef,cases/moved_pins)
	grep "echo_tdata\[0\] is on the west edge in the abstract and on the south edge" $(VIEW_CASES)/moved_pins.log
	grep "clk is on M4 in the abstract and on M5 in the layout" $(VIEW_CASES)/moved_pins.log
	sed 's/^library ($(DESIGN)_ss)/library ($(DESIGN)_ff)/' $(VIEWS)/$(DESIGN)_ss.lib > $(VIEW_CASES)/slow_as_fast.lib
	@for corner in ss tt; do \
	    $(call check_timing,block,$$corner,,$(VIEW_CASES)) && \
	    $(call check_timing,view,$$corner,$(VIEWS)/$(DESIGN)_$$corner.lib,$(VIEW_CASES)) || exit 1; \
	done
	$(call check_timing,block,ff,,$(VIEW_CASES))
	! $(call check_timing,view,ff,$(VIEW_CASES)/slow_as_fast.lib,$(VIEW_CASES))
	grep "^ff: output_max of echo_tdata\[0\] is .* in the view and .* in the block" $(VIEW_CASES)/view_ff.log
	grep "clock to output of echo_tdata\[0\] does not fall from tt to ff" $(VIEW_CASES)/view_ff.log
	sed '0,/get_ports {echo_tready}/s//get_ports {echo_ready}/' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEW_CASES)/unknown_port.sdc
	! $(call check_sdc,$(VIEW_CASES)/unknown_port.sdc,$(VIEW_CASES)/unknown_port.log)
	grep "WARNING.* port 'echo_ready' not found" $(VIEW_CASES)/unknown_port.log
	sed '0,/^set_load -pin_load/s//set_load -sideways -pin_load/' $(VIEWS)/$(DESIGN)_shift.sdc > $(VIEW_CASES)/unknown_option.sdc
	! $(call check_sdc,$(VIEW_CASES)/unknown_option.sdc,$(VIEW_CASES)/unknown_option.log)
	grep "ERROR.* -sideways is not a known" $(VIEW_CASES)/unknown_option.log
