# Scratch session from the patched DEF: every net but the patch's is turned into special wiring
# with its own shapes, so that the router sees it as fixed metal and moves none of it. Only the
# patch's nets are routed, on M2 to M5, and the session's DEF gives their wiring to the splice.
source flow/load.tcl
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $results/1_patch.def
set top_held [[[ord::get_db_tech] findLayer $::env(HELD_FROM)] getRoutingLevel]
set block [ord::get_db_block]

set stream [open $::env(NETS)]
set patch {}
foreach name [split [read $stream] \n] {
    if {$name ne ""} {
        dict set patch $name 1
    }
}
close $stream

# held wiring
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $patch [$net getName]]} {
        if {$wire ne "NULL"} {
            $itr begin $wire
            while {[$itr getNextPath $path]} {
                while {[$itr getNextShape $piece]} {
                    set shape [$piece cget -shape]
                    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= $top_held} {
                        error "[$net getName] has wiring on [[$shape getTechLayer] getName], which the patch holds"
                    }
                }
            }
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets as special wiring, $shapes shapes"

# Places where the router's own check found a patch wire too close to held wiring are blocked in
# the next round, since the router checks fewer rules against special wiring.
set blocked 0
if {[file exists $::env(BLOCKAGES)]} {
    set stream [open $::env(BLOCKAGES)]
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 5} {
            lassign $line layer x1 y1 x2 y2
            set units [$block getDbUnitsPerMicron]
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
            incr blocked
        }
    }
    close $stream
}
puts "blocked: $blocked places"

# route of the patch
set_routing_layers -signal $::env(PATCH_LAYERS)
global_route -congestion_report_file $results/2_route_congestion.rpt
detailed_route -output_drc $results/2_route_drc.rpt -verbose 1
check_antennas -report_file $results/2_route_antennas.rpt
write_def $results/2_route_scratch.def
