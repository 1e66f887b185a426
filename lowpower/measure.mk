# power by group and unit, clock gating, SRAM clocks, the clock network by level and the slack of
# the SRAM paths by mode and corner, of release
# 1.5 and of the low-power layout; release 1.5's may be measured from another build, as in
# make lowpower-measure-release15 TAPS12_SIGNOFF_OUT=/path/signoff/taps12 TAPS12_FLOW=/path/taps12/flow
TAPS12_SIGNOFF_OUT ?= build/signoff/taps12
TAPS12_FLOW ?= build/taps12/flow
LOWPOWER_SIGNOFF_OUT ?= build/signoff/lowpower
LOWPOWER_MEASURE = $(LOWPOWER)/measure
# the sign-off's own estimates, 3.0 mW for each of the five SRAMs
LOWPOWER_ESTIMATES_MW = 15

.PHONY: lowpower-measure-release15 lowpower-measure lowpower-measure-case

# The long tables (every clock gate, every leaf net) stay in the files, and the rest is shown.
# Neither target names its inputs as prerequisites, so that make never rebuilds a layout that
# it was pointed at.
define lowpower_measure
@mkdir -p $(3)
python3 scripts/power_by_unit.py $(1)/power/instances.tsv $(1)/activity/activity.tcl $(2)/6_final.v \
    --estimates-mw $(LOWPOWER_ESTIMATES_MW) --figures $(1)/report.json > $(3)/power_by_unit.txt
python3 scripts/clock_network.py $(2)/6_final.def $(1)/power/instances.tsv > $(3)/clock_network.txt
python3 scripts/macro_paths.py $(1) > $(3)/macro_paths.txt
@sed '/^Clock gates, with/,$$d' $(3)/power_by_unit.txt
@sed '/^Leaf nets/,$$d' $(3)/clock_network.txt
@cat $(3)/macro_paths.txt
endef

lowpower-measure-release15:
	$(call lowpower_measure,$(TAPS12_SIGNOFF_OUT),$(TAPS12_FLOW),$(LOWPOWER_MEASURE)/release15)

lowpower-measure:
	$(call lowpower_measure,$(LOWPOWER_SIGNOFF_OUT),$(LOWPOWER_FLOW),$(LOWPOWER_MEASURE)/final)

# release 1.5's inputs spoiled five ways must each fail with their own message: the power table
# with a line cut short, the activity without a clock gate's enable, the DEF without the ring_clk
# port, the DEF with the root buffer's input also on its own output net, and a sign-off folder
# without the shift mode's timing
LOWPOWER_MEASURE_CASE = $(LOWPOWER_MEASURE)/case

lowpower-measure-case:
	@mkdir -p $(LOWPOWER_MEASURE_CASE)
	sed '3s/\t[^\t]*$$//' $(TAPS12_SIGNOFF_OUT)/power/instances.tsv > $(LOWPOWER_MEASURE_CASE)/short_line.tsv
	! python3 scripts/power_by_unit.py $(LOWPOWER_MEASURE_CASE)/short_line.tsv $(TAPS12_SIGNOFF_OUT)/activity/activity.tcl \
	    $(TAPS12_FLOW)/6_final.v > /dev/null 2> $(LOWPOWER_MEASURE_CASE)/short_line.log
	grep "short_line.tsv:3: unparsed line" $(LOWPOWER_MEASURE_CASE)/short_line.log
	grep -vF 'clockgate\$$_1.ENA)' $(TAPS12_SIGNOFF_OUT)/activity/activity.tcl > $(LOWPOWER_MEASURE_CASE)/no_enable.tcl
	! python3 scripts/power_by_unit.py $(TAPS12_SIGNOFF_OUT)/power/instances.tsv $(LOWPOWER_MEASURE_CASE)/no_enable.tcl \
	    $(TAPS12_FLOW)/6_final.v > /dev/null 2> $(LOWPOWER_MEASURE_CASE)/no_enable.log
	grep 'no activity for clockgate\$$_1.ENA$$' $(LOWPOWER_MEASURE_CASE)/no_enable.log
	sed 's/^    - ring_clk + NET ring_clk /    - ring_clock + NET ring_clk /' $(TAPS12_FLOW)/6_final.def \
	    > $(LOWPOWER_MEASURE_CASE)/no_port.def
	! python3 scripts/clock_network.py $(LOWPOWER_MEASURE_CASE)/no_port.def $(TAPS12_SIGNOFF_OUT)/power/instances.tsv \
	    > /dev/null 2> $(LOWPOWER_MEASURE_CASE)/no_port.log
	grep "no clock port ring_clk$$" $(LOWPOWER_MEASURE_CASE)/no_port.log
	sed 's/^    - clknet_0_clk ( clkbuf_0_clk Y )/& ( clkbuf_0_clk A )/' $(TAPS12_FLOW)/6_final.def > $(LOWPOWER_MEASURE_CASE)/loop.def
	! python3 scripts/clock_network.py $(LOWPOWER_MEASURE_CASE)/loop.def $(TAPS12_SIGNOFF_OUT)/power/instances.tsv \
	    > /dev/null 2> $(LOWPOWER_MEASURE_CASE)/loop.log
	grep "net loop through clknet_0_clk from clk$$" $(LOWPOWER_MEASURE_CASE)/loop.log
	@mkdir -p $(LOWPOWER_MEASURE_CASE)/no_shift/timing
	rm -rf $(LOWPOWER_MEASURE_CASE)/no_shift/timing/func
	cp -r $(TAPS12_SIGNOFF_OUT)/timing/func $(LOWPOWER_MEASURE_CASE)/no_shift/timing/
	! python3 scripts/macro_paths.py $(LOWPOWER_MEASURE_CASE)/no_shift > /dev/null 2> $(LOWPOWER_MEASURE_CASE)/no_shift.log
	grep "no_shift/timing/shift/SS/sta.tsv not found" $(LOWPOWER_MEASURE_CASE)/no_shift.log
