# derivative layouts
# A derivative sets its folders, settings, netlist and the stage inputs that differ from the flow's,
# then expands the templates with its target and variable prefixes, as in
#   $(eval $(call variant_stages,compact,COMPACT))
#   $(eval $(call variant_final,compact,COMPACT))
# A layout with stages of its own, such as an ECO, expands variant_final alone and names its final
# database in X_FINAL.

# variant_stage VARIANT STAGE SCRIPT [SETTINGS] runs one Tcl stage of a variant, with its log beside
# its database
variant_stage = @mkdir -p $($(1)_FLOW); $($(1)_SETTINGS) $(4) $(LAYOUT) $($(1)_FLOW)/$(2).log $(3) > /dev/null \
    || { tail -20 $($(1)_FLOW)/$(2).log; exit 1; }

# variant_floorplan_check VARIANT DEF LOG runs the floorplan and scan check with the variant's settings
variant_floorplan_check = $($(1)_SETTINGS) DEF=$(2) $(LAYOUT_CHECK) -log $(3) scripts/check_floorplan.tcl > /dev/null \
    || { tail -20 $(3); exit 1; }

# stages, from the floorplan to leakage recovery
# A stage's stamp holds the previous database, X_COMMON and X_<STAGE>_INPUTS in that order, so
# that the stamps of the released layouts stay as they were. X_<STAGE>_REPORT is a recipe line that
# prints the stage's own lines from its log.
define variant_stages
$(2)_SCAN ?= flow/scan_chains.tcl
$(2)_SCAN_INPUTS ?= $$($(2)_SCAN) flow/scan_stitch.tcl
$(2)_GLOBAL ?= flow/global_place.tcl
$(2)_GLOBAL_INPUTS ?= $$($(2)_GLOBAL)
$(2)_PLACE ?= flow/detail_place.tcl
$(2)_PLACE_INPUTS ?= $$($(2)_PLACE)
$(2)_PLACE_REPORT ?= @grep -E "^(worst slack|tns)" $$($(2)_FLOW)/2_place.log
$(2)_CTS ?= flow/cts.tcl
$(2)_CTS_INPUTS ?= $$($(2)_CTS)
$(2)_CTS_REPORT ?= @grep "^scene" $$($(2)_FLOW)/3_cts.log | tail -4

.PHONY: $(1)-floorplan $(1)-place $(1)-checks-constraints $(1)-cts $(1)-route $(1)-finish $(1)-leakage \
    $(1)-early $(1)-check-floorplan

# floorplan and placement
$$($(2)_STAMPS)/floorplan: $$($(2)_NETLIST) FORCE
	$$(call stamp,$$($(2)_NETLIST) $$($(2)_COMMON) $$($(2)_FLOORPLAN_INPUTS),$$(LAYOUT))
$$($(2)_FLOW)/1_floorplan.odb: $$($(2)_STAMPS)/floorplan
	$$(call variant_stage,$(2),1_floorplan,$$($(2)_FLOORPLAN))
	$$($(2)_FLOORPLAN_REPORT)

$$($(2)_STAMPS)/scan: $$($(2)_FLOW)/1_floorplan.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/1_floorplan.odb $$($(2)_COMMON) $$($(2)_SCAN_INPUTS),$$(LAYOUT))
$$($(2)_FLOW)/2_1_scan.odb: $$($(2)_STAMPS)/scan
	$$(call variant_stage,$(2),2_1_scan,$$($(2)_SCAN))
	$$($(2)_SCAN_REPORT)

$$($(2)_STAMPS)/global: $$($(2)_FLOW)/2_1_scan.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/2_1_scan.odb $$($(2)_COMMON) $$($(2)_GLOBAL_INPUTS),$$(LAYOUT))
$$($(2)_FLOW)/2_2_global.odb: $$($(2)_STAMPS)/global
	$$(call variant_stage,$(2),2_2_global,$$($(2)_GLOBAL))

$$($(2)_STAMPS)/resize: $$($(2)_FLOW)/2_2_global.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/2_2_global.odb $$($(2)_COMMON) flow/resize.tcl,$$(LAYOUT))
$$($(2)_FLOW)/2_3_resize.odb: $$($(2)_STAMPS)/resize
	$$(call variant_stage,$(2),2_3_resize,flow/resize.tcl)

$$($(2)_STAMPS)/place: $$($(2)_FLOW)/2_3_resize.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/2_3_resize.odb $$($(2)_COMMON) $$($(2)_PLACE_INPUTS),$$(LAYOUT))
$$($(2)_FLOW)/2_place.odb: $$($(2)_STAMPS)/place
	$$(call variant_stage,$(2),2_place,$$($(2)_PLACE))
	$$($(2)_PLACE_REPORT)

$(1)-floorplan: $$($(2)_FLOW)/1_floorplan.odb
$(1)-place: $$($(2)_FLOW)/2_place.odb

# constraint checks on the placed design, one mode at a time
$$($(2)_STAMPS)/checks: $$($(2)_FLOW)/2_place.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/2_place.odb $$($(2)_COMMON) flow/check_constraints.tcl,$$(LAYOUT))
$$($(2)_FLOW)/checks.done: $$($(2)_STAMPS)/checks
	$$(call variant_stage,$(2),check_func,flow/check_constraints.tcl,MODE=func)
	$$(call variant_stage,$(2),check_shift,flow/check_constraints.tcl,MODE=shift)
	@touch $$@

$(1)-checks-constraints: $$($(2)_FLOW)/checks.done

# sign-off of constraints and taps on the placed design
$(1)-early: $$($(2)_FLOW)/2_place.odb
	$$(SIGNOFF_$(2)) --early $$($(2)_FLOW)/2_place.def --out build/signoff/$(1)_early

# floorplan and scan check on the floorplan, with the lines of X_CHECK_FLOORPLAN_LINES, and on the
# placed design
$(1)-check-floorplan: $$($(2)_FLOW)/2_place.odb
	$$(call variant_floorplan_check,$(2),$$($(2)_FLOW)/1_floorplan.def,$$($(2)_FLOW)/check_floorplan.log)
	@grep -E "$$($(2)_CHECK_FLOORPLAN_LINES)" $$($(2)_FLOW)/check_floorplan.log
	$$(call variant_floorplan_check,$(2),$$($(2)_FLOW)/2_place.def,$$($(2)_FLOW)/check_placement.log)
	@tail -1 $$($(2)_FLOW)/check_placement.log

# clock tree, route, finish and leakage recovery, as the flow's stages; a layout may name its own
# tree step in X_CTS, with its inputs in X_CTS_INPUTS
$$($(2)_STAMPS)/cts: $$($(2)_FLOW)/2_place.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/2_place.odb $$($(2)_COMMON) $$(LATE) $$(LAYOUT_HOOKS) $$($(2)_CTS_INPUTS),$$(LAYOUT))
$$($(2)_FLOW)/3_cts.odb: $$($(2)_STAMPS)/cts
	$$(call variant_stage,$(2),3_cts,$$($(2)_CTS))
	$$($(2)_CTS_REPORT)

$$($(2)_STAMPS)/route: $$($(2)_FLOW)/3_cts.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/3_cts.odb $$($(2)_COMMON) $$(LATE) flow/route.tcl,$$(LAYOUT))
$$($(2)_FLOW)/4_route.odb: $$($(2)_STAMPS)/route
	$$(call variant_stage,$(2),4_route,flow/route.tcl)
	@grep "^scene" $$($(2)_FLOW)/4_route.log | tail -4

$$($(2)_STAMPS)/finish: $$($(2)_FLOW)/4_route.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/4_route.odb $$($(2)_COMMON) $$(LATE) flow/finish.tcl,$$(LAYOUT))
$$($(2)_FLOW)/5_final.odb: $$($(2)_STAMPS)/finish
	$$(call variant_stage,$(2),5_final,flow/finish.tcl)
	@grep "^scene" $$($(2)_FLOW)/5_final.log | tail -4

$$($(2)_STAMPS)/leakage: $$($(2)_FLOW)/5_final.odb FORCE
	$$(call stamp,$$($(2)_FLOW)/5_final.odb $$($(2)_FLOW)/5_final.spef $$($(2)_COMMON) $$(LATE) flow/leakage.tcl,$$(LAYOUT))
$$($(2)_FLOW)/6_final.odb: $$($(2)_STAMPS)/leakage
	$$(call variant_stage,$(2),6_final,flow/leakage.tcl)
	@grep -E "^(swapped|scene)" $$($(2)_FLOW)/6_final.log | tail -5

$(1)-cts: $$($(2)_FLOW)/3_cts.odb
$(1)-route: $$($(2)_FLOW)/4_route.odb
$(1)-finish: $$($(2)_FLOW)/5_final.odb
$(1)-leakage: $$($(2)_FLOW)/6_final.odb
endef

# floorplan and scan check of a variant's final layout, the own checks' default
define variant_final_floorplan_check
$(call variant_floorplan_check,$(1),$($(1)_FINAL).def,$($(1))/checks/check_floorplan.log)
@tail -1 $($(1))/checks/check_floorplan.log
endef

# final layout: GDS, own checks, views and sign-off
# X_FLOORPLAN_CHECKS and X_MORE_CHECKS are recipe lines. X_START names the database that an ECO
# starts from, whose DEF is hashed beside the final one before the sign-off.
define variant_final
$(2)_FINAL ?= $$($(2)_FLOW)/6_final
$(2)_LEAKAGE_DEFS ?= $$($(2)_FLOW)/5_final.def $$($(2)_FINAL).def
$(2)_FLOORPLAN_CHECKS ?= $$(call variant_final_floorplan_check,$(2))
$(2)_OWN_CHECKS ?= scan-shift reset-x check-utilization check-vt check-skew report-leakage
$(2)_SIGNOFF_VIEWS ?= $(1)-views
SIGNOFF_$(2) ?= signoff run signoff/$$(DESIGN)_$(1).toml

.PHONY: $(1)-gds $(1)-checks $(1)-views signoff-$(1)

# GDS merge, from the final DEF and the cells' own layouts
$$($(2)_STAMPS)/gds: $$($(2)_FINAL).odb FORCE
	$$(call stamp,$$($(2)_FINAL).def flow/stream_gds.py,$$(STREAM))
$$($(2)_FINAL).gds: $$($(2)_STAMPS)/gds
	$$(STREAM) $$($(2)_FINAL).def $$@ > $$($(2)_FINAL)_gds.log 2>&1 \
	    || { tail -20 $$($(2)_FINAL)_gds.log; exit 1; }

$(1)-gds: $$($(2)_FINAL).gds

# the project's own checks on the final layout, with their results under X/checks
$(2)_CHECKS = $$($(2)_SETTINGS) CHECKS=$$($(2))/checks NETLIST=$$($(2)_FINAL).v \
    CHECK_DEF=$$($(2)_FINAL).def SKEW_DEF=$$($(2)_FINAL).def SKEW_SPEF=$$($(2)_FINAL).spef \
    LEAKAGE_DEFS="$$($(2)_LEAKAGE_DEFS)" RESET_NETLISTS="$$($(2)_NETLIST) $$($(2)_FINAL).v"

$(1)-checks: $$($(2)_FINAL).gds
	@mkdir -p $$($(2))/checks
	$$($(2)_FLOORPLAN_CHECKS)
	$$(MAKE) --no-print-directory $$($(2)_CHECKS) $$($(2)_OWN_CHECKS)
	$$($(2)_MORE_CHECKS)
	$$(if $$($(2)_CHECK_TARGETS),$$(MAKE) --no-print-directory $$($(2)_CHECK_TARGETS))

# hand-off views, built and read back as those of 1.0
$(2)_VIEWS = $$($(2)_SETTINGS) VIEWS=$$($(2))/views FINAL=$$($(2)_FINAL) VIEWS_STAMP=$$($(2)_STAMPS)/views \
    LIMITS=signoff/$$(DESIGN)_$(1).limits.toml $$($(2)_VIEW_SETTINGS)

$(1)-views: $$($(2)_FINAL).gds
	$$(MAKE) --no-print-directory $$($(2)_VIEWS) check-views check-views-case
	$$(if $$($(2)_VIEW_TARGETS),$$(MAKE) --no-print-directory $$($(2)_VIEW_TARGETS))
	$$($(2)_MORE_VIEWS)

# sign-off, after the build and own checks, then the views; a level that another waits for marks
# its start
signoff-$(1): $(1)-gds $$($(2)_SIGNOFF_NEEDS) $(1)-checks
	@touch $$($(2))/signoff.started
	sha256sum $$(addsuffix .def,$$($(2)_START) $$($(2)_FINAL))
	$$(SIGNOFF_$(2)) --out build/signoff/$(1) -j 8
	$$(MAKE) --no-print-directory $$($(2)_SIGNOFF_VIEWS)
endef
