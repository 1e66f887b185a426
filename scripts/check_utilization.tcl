source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
    puts "check_utilization: no DEF given"
    exit 1
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
    puts "check_utilization: the DEF has no rows"
    exit 1
}

# areas by kind
set areas [dict create macros 0.0 cells 0.0 physical 0.0]
set counts [dict create macros 0 cells 0 physical 0]
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match {ENDCAP*} [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set kind physical
    } else {
        set kind cells
        if {[$inst isPlaced]} {
            incr placed
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
if {[dict get $counts cells] == 0} {
    puts "check_utilization: the DEF has no standard cells"
    exit 1
}

set used [expr {[dict get $areas macros] + [dict get $areas cells]}]
set share [expr {$used / $core_area}]
puts [format "check_utilization: %.3f of a %.1f um2 core" $share $core_area]
foreach kind {macros cells physical} {
    puts [format "  %-8s %6d %10.1f um2 %6.3f" $kind [dict get $counts $kind] [dict get $areas $kind] \
        [expr {[dict get $areas $kind] / $core_area}]]
}

# The floorplan is sized to the target utilization. Once placed, the cells must stay below
# the placement density, which global placement cannot meet otherwise.
if {$placed == 0} {
    if {abs($share - $utilization) > 0.01} {
        puts [format "check_utilization: %.3f on the floorplan, not %.2f" $share $utilization]
        exit 1
    }
} elseif {$share > $place_density} {
    puts [format "check_utilization: %.3f is above the placement density %.2f" $share $place_density]
    exit 1
}
puts "check_utilization: pass"
