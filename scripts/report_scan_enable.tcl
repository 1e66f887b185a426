# Slew of the scan_en tree at SS on a routed database with the extraction of SPEF. Every mode holds
# scan_en by case analysis, which leaves its nets without slew in the flow's timer, so the case
# analysis on scan_en is lifted here. Each net of the tree is listed with its driver, fanout, wire
# and worst slew, and the last line gives the worst load pin.
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(SPEF)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set worst 0.0
set worst_pin none
set count 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver port
    set fanout 0
    set net_worst 0.0
    set net_pin none
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver "[$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        incr fanout
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $net_worst} {
            set net_worst $slew
            set net_pin [get_full_name $pin]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts [format "net %-24s driver %-44s fanout %3d wire %6.1f um worst %6.1f ps at %s" [$net getName] $driver \
        $fanout $length $net_worst $net_pin]
    if {$net_worst > $worst} {
        set worst $net_worst
        set worst_pin $net_pin
    }
    incr count
}
if {$count < 2 || $worst_pin eq "none"} {
    error "report_scan_enable: no scan_en tree found"
}
puts [format "scan_en tree: %d nets, worst slew at SS %.1f ps at %s" $count $worst $worst_pin]
