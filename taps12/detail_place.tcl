# detailed placement of the 12-tap derivative, with the scan_en tree sized for slew
source flow/detail_place.tcl

# scan_en tree
# Every mode holds scan_en by case analysis, so the flow's timer gives its nets no slew and no
# repair sees them: the tree that the resize stage built had an INVx1 on 106 um of wire, 0.33 ns at
# SS once routed. Here the case analysis on scan_en is lifted, so that its tree is timed like any
# net at the slow corner, and repair keeps scan_enable_slew_margin percent of each slew limit in
# hand for the routed wires. Leakage recovery later turns every tree cell to RVT, since no timed
# path runs through it, so the tree's cells are turned to RVT first and the repair sizes them as
# they will end. The cells are then kept from later repair, as in the compact derivative, and the
# case analysis comes back.
set block [ord::get_db_block]
set db [ord::get_db]
proc scan_enable_tree {} {
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set cells {}
    set tree_nets {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    list $cells $tree_nets
}
proc scan_enable_rvt {} {
    set turned 0
    foreach inst [lindex [scan_enable_tree] 0] {
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R rvt]} {
            replace_cell [$inst getName] $rvt
            incr turned
        }
    }
    return $turned
}
# worst slew at the loads of the tree's nets, in ps, with its pin
proc scan_enable_worst_slew {} {
    set worst 0.0
    set where none
    foreach net [lindex [scan_enable_tree] 1] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    list $worst $where
}

unset_case_analysis [get_ports scan_en]
scan_enable_rvt
estimate_parasitics -placement
lassign [scan_enable_worst_slew] slew pin
puts [format "scan_en tree before sizing: %d cells, worst slew %.1f ps at %s" \
    [llength [lindex [scan_enable_tree] 0]] $slew $pin]
repair_design -slew_margin $scan_enable_slew_margin
set turned [scan_enable_rvt]
estimate_parasitics -placement
lassign [scan_enable_worst_slew] slew pin
puts [format "scan_en tree after sizing: %d cells (%d turned to RVT), worst slew %.1f ps at %s" \
    [llength [lindex [scan_enable_tree] 0]] $turned $slew $pin]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
detailed_placement
check_placement -verbose

# The scan_en tree keeps its buffers. With the spares' loads on it, a buffer that setup repair
# removed after the tree was built left one of its nets with 68 enables, more than the 64 that the
# scan check allows.
set kept 0
foreach inst [lindex [scan_enable_tree] 0] {
    $inst setDoNotTouch 1
    incr kept
}
puts "scan_en tree: $kept buffers kept"

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
