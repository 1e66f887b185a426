source flow/settings.tcl

if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
    puts "report_leakage: no DEF given"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] 0]
    }
}
# the SRAMs have a typical view only, which is also the one that the slow corner reads
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(DEF)

# clock network
# A cell belongs to the clock network when a clock arrives at one of its outputs: the tree's
# buffers and inverters and the clock gates, but not the registers that the tree clocks.
foreach {clock period} [list clk $clock_period ring_clk 10000] {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}
set clock_cells {}
foreach pin [get_pins -of_objects [get_nets -hierarchical *] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# leakage by kind of cell
set scene [sta::cmd_scene]
set groups {SLVT LVT RVT macros}
set clock_count 0
set clock_leakage 0.0
foreach group $groups {
    dict set counts $group 0
    dict set leakage $group 0.0
}
set physical 0
set unmapped {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        set group [dict get {R RVT L LVT SL SLVT} $flavour]
    } else {
        set group macros
    }
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        lappend unmapped $cell
        continue
    }
    set power [lindex [sta::instance_power $inst $scene] 2]
    dict incr counts $group
    dict set leakage $group [expr {[dict get $leakage $group] + $power}]
    if {[dict exists $clock_cells [get_full_name $inst]]} {
        incr clock_count
        set clock_leakage [expr {$clock_leakage + $power}]
    }
}
if {[llength $unmapped]} {
    puts "report_leakage: [llength $unmapped] cells without a TT view, such as [lindex $unmapped 0]"
    exit 1
}

set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$cells == 0} {
    puts "report_leakage: no standard cells in $::env(DEF)"
    exit 1
}
set total 0.0
foreach group $groups {
    set total [expr {$total + [dict get $leakage $group]}]
}
puts "report_leakage: [file tail $::env(DEF)] at TT, $physical physical-only cells left out"
puts [format "  %-9s %7s %7s %12s" group cells share "leakage uW"]
foreach group $groups {
    set share [expr {$group in {SLVT LVT RVT} ? [format "%6.1f%%" [expr {100.0 * [dict get $counts $group] / $cells}]] : ""}]
    puts [format "  %-9s %7d %7s %12.3f" $group [dict get $counts $group] $share [expr {[dict get $leakage $group] * 1e6}]]
}
puts [format "  %-9s %7d %7s %12.3f" total [expr {$cells + [dict get $counts macros]}] "" [expr {$total * 1e6}]]
puts [format "  standard cells %.3f uW, of which the clock network (%d cells) %.3f uW; SRAM estimates %.3f uW" \
    [expr {($total - [dict get $leakage macros]) * 1e6}] $clock_count [expr {$clock_leakage * 1e6}] \
    [expr {[dict get $leakage macros] * 1e6}]]
if {$clock_count == 0} {
    puts "report_leakage: no clock network found"
    exit 1
}
if {$total <= 0} {
    puts "report_leakage: no leakage found"
    exit 1
}
