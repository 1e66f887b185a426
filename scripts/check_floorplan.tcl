source flow/settings.tcl
source scripts/scan_procs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc microns {value} {
    expr {double($value) / $::micron}
}

proc box_of {shape} {
    list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

lassign [box_of [$block getCoreArea]] core_west core_south core_east core_north
set die_east [microns [[$block getDieArea] xMax]]
set die_north [microns [[$block getDieArea] yMax]]

# instances
set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}

# utilization, judged on the floorplan before any cell is placed
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
if {$placed == 0} {
    set used 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    # a layout whose settings name a spare grid counts the spares that the grid will place
    if {[info exists spare_grid]} {
        source $spare_grid
        set halo [expr {round($macro_halo * $micron)}]
        set macro_boxes [lmap inst $macros {
            set box [$inst getBBox]
            list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        }]
        set core [$block getCoreArea]
        set groups [spare_groups [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $macro_boxes \
            [expr {round($spare_pitch * $micron)}]]
        set spares [spare_area $groups $ring_spares]
        set used [expr {$used + $spares}]
        puts [format "spares: %d groups and %d ring_clk flops, %.1f um2" $groups $ring_spares $spares]
    }
    set share [expr {$used / $core_area}]
    puts [format "utilization: %.3f of %.2f um2" $share $core_area]
    # a derivative in a released slot reports its utilization, since the outline is given
    if {![info exists slot] && abs($share - $utilization) > 0.01} {
        fail [format "utilization %.3f, not %.2f" $share $utilization]
    }
}

# outline
# The die is twice as wide as tall to within one site of width. The core keeps the margin at the
# west and east, and the two margins together north and south, each at least 1 um.
set site_width [microns [[[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t] getWidth]]
set die_west [microns [[$block getDieArea] xMin]]
set die_south [microns [[$block getDieArea] yMin]]
set die_width [expr {$die_east - $die_west}]
set die_height [expr {$die_north - $die_south}]
puts [format "outline: die %.3f x %.3f um, %.4f um2, ratio %.4f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {abs($die_width - $aspect_ratio * $die_height) > $site_width + 0.0005} {
    fail [format "die is %.3f x %.3f um, %.4f times as wide as tall, not %.1f" \
        $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]
}
foreach {name inner outer} [list west $core_west $die_west east $die_east $core_east] {
    if {abs(abs($inner - $outer) - $core_margin) > 0.0005} {
        fail [format "core margin on the %s is %.3f um, not %.3f" $name [expr {abs($inner - $outer)}] $core_margin]
    }
}
set vertical [expr {$die_height - ($core_north - $core_south)}]
if {abs($vertical - 2 * $core_margin) > 0.0005 || $core_south - $die_south < 1.0 || $die_north - $core_north < 1.0} {
    fail [format "core margins are %.3f um south and %.3f um north" [expr {$core_south - $die_south}] \
        [expr {$die_north - $core_north}]]
}

# macros: orientation, top edges flush with the core, pin edges towards a channel
set boxes {}
foreach inst $macros {
    dict set boxes [$inst getName] [box_of [$inst getBBox]]
}
foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $boxes $name] west south east north
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        fail "$name is $orientation, not R0 or MY"
        continue
    }
    if {$west < $core_west || $east > $core_east || $south < $core_south || $north > $core_north} {
        fail "$name lies outside the core"
    }
    if {abs($north - $core_north) > 0.01} {
        fail "$name ends [format %.2f [expr {$core_north - $north}]] um below the top of the core"
    }
    # free width in front of the pin edge, to the next macro or the core edge
    set room [expr {$orientation eq "R0" ? $west - $core_west : $core_east - $east}]
    dict for {other box} $boxes {
        lassign $box other_west other_south other_east other_north
        if {$other eq $name || $other_north <= $south || $other_south >= $north} {
            continue
        }
        if {$other_west < $east && $other_east > $west} {
            fail "$name overlaps $other"
        } elseif {$orientation eq "R0" && $other_east <= $west} {
            set room [expr {min($room, $west - $other_east)}]
        } elseif {$orientation eq "MY" && $other_west >= $east} {
            set room [expr {min($room, $other_west - $east)}]
        }
    }
    if {$room < $pin_channel - 0.5} {
        fail [format "%s faces its pins into %.2f um, less than the %.1f um channel" $name $room $pin_channel]
    }
}

# keep-outs: no row, and no placed cell, within the halo of a macro
proc near_macro {box} {
    lassign $box west south east north
    dict for {name macro} $::boxes {
        lassign $macro macro_west macro_south macro_east macro_north
        if {$west < $macro_east + $::macro_halo - 0.01 && $east > $macro_west - $::macro_halo + 0.01
                && $south < $macro_north + $::macro_halo - 0.01 && $north > $macro_south - $::macro_halo + 0.01} {
            return $name
        }
    }
    return ""
}
foreach row [$block getRows] {
    set macro [near_macro [box_of [$row getBBox]]]
    if {$macro ne ""} {
        fail "row [$row getName] runs within the halo of $macro"
    }
}
foreach inst $cells {
    if {[$inst isPlaced] && [set macro [near_macro [box_of [$inst getBBox]]]] ne ""} {
        fail "[$inst getName] is placed within the halo of $macro"
    }
}

# slot
# A derivative keeps the die, rows, SRAM places and every signal pin shape of the released layout
# that its settings name, read from the slot written from that layout's final DEF.
if {[info exists slot]} {
    set channel [open $slot]
    set released [read $channel]
    close $channel
    regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $released -> x0 y0 x1 y1
    set die [$block getDieArea]
    if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x0 $y0 $x1 $y1]} {
        fail "die is not the released ($x0 $y0) ($x1 $y1)"
    }
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list [$row getName] $x $y [$row getSiteCount]]
    }
    set released_rows [lmap {all name x y count} [regexp -all -inline {\nROW (\S+) \S+ (\d+) (\d+) \S+ DO (\d+)} $released] {
        list $name $x $y $count
    }]
    if {[lsort $rows] ne [lsort $released_rows]} {
        fail "rows differ from the [llength $released_rows] released rows"
    }
    foreach {all name x y orientation} [regexp -all -inline {\n    - (\S+) fakeram\w* \+ FIXED \( (\d+) (\d+) \) (\w+)} $released] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y]} {
            fail "SRAM $name is not at its released place"
        }
    }
    set pins 0
    foreach {all name layer left bottom right top x y} [regexp -all -inline \
            {\n    - (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (\d+) (\d+) \) N ;} $released] {
        set term [$block findBTerm $name]
        set shape [expr {$term eq "NULL" || ![llength [$term getBPins]] ? "" : [lindex [[lindex [$term getBPins] 0] getBoxes] 0]}]
        if {$shape eq "" || [[$shape getTechLayer] getName] ne $layer
                || [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    ne [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]} {
            fail "$name is not at its released place"
        }
        incr pins
    }
    set signal_terms [llength [lmap term [$block getBTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
    }]]
    if {$pins == 0 || $pins != $signal_terms} {
        fail "$pins released pins read from $slot for $signal_terms signal ports"
    }
    puts "slot: [llength $released_rows] rows and $pins pins compared with $slot"
}

# pins: sides and layers
proc pin_of {port} {
    set term [$::block findBTerm $port]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
        return {}
    }
    set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    list [[$shape getTechLayer] getName] {*}[box_of $shape]
}
proc side_of {port} {
    lassign [pin_of $port] layer west south east north
    if {$layer eq ""} { return none }
    if {$west <= 0.001} { return west }
    if {$east >= $::die_east - 0.001} { return east }
    if {$south <= 0.001} { return south }
    if {$north >= $::die_north - 0.001} { return north }
    return inside
}
set sides {
    hist_* north
    echo_* south  ring_* south  clk south  rst_n south  test_mode south  scan_* south
    img_in_* west  img_out_* east
}
foreach term [$block getBTerms] {
    set port [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach {pattern side} $sides {
        if {[string match $pattern $port]} {
            if {[set actual [side_of $port]] ne $side} {
                fail "$port is on the $actual side, not $side"
            }
            break
        }
    }
    set layer [lindex [pin_of $port] 0]
    if {$layer ne "" && [[[$block getTech] findLayer $layer] getRoutingLevel] > 7} {
        fail "$port is on $layer, above M7"
    }
}

# image bus: in and out at equal heights, bit 0 south, neighbours on alternating layers
set bus_bits [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {img_in_data\[*}]]
set previous -1.0
for {set index 0} {$index <= $bus_bits} {incr index} {
    if {$index < $bus_bits} {
        set in "img_in_data\[$index\]"
        set out "img_out_data\[$index\]"
    } else {
        set in img_in_valid
        set out img_out_valid
    }
    lassign [pin_of $in] in_layer in_west in_south in_east in_north
    lassign [pin_of $out] out_layer out_west out_south out_east out_north
    if {$in_layer eq "" || $out_layer eq ""} {
        fail "$in or $out has no pin"
        break
    }
    set height [expr {($in_south + $in_north) / 2}]
    if {abs($height - ($out_south + $out_north) / 2) > 0.001 || $in_layer ne $out_layer} {
        fail "$in and $out are not at the same height on the same layer"
    }
    if {$height <= $previous} {
        fail "$in is not north of the bit before it"
    }
    set layer [lindex $bus_layers [expr {$index % 2}]]
    if {$in_layer ne $layer} {
        fail "$in is on $in_layer, not $layer"
    }
    set previous $height
}

# supply pins on M9
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    set layers {}
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "M9"} {
        fail "$net has pins on [expr {[llength $layers] ? [lsort -unique $layers] : {no layer}}], not M9"
    }
}

# routing layers: signals on M1 to M7, by the flow's settings and by any wire already drawn
set top_signal [lindex [split $signal_layers -] end]
if {[[[$block getTech] findLayer $top_signal] getRoutingLevel] > 7} {
    fail "the flow routes signals up to $top_signal"
}
set channel [open $::env(DEF)]
set text [read $channel]
close $channel
set first [string first "\nNETS " $text]
set signal_nets [string range $text $first [string first "\nEND NETS" $text $first]]
foreach layer [lsort -unique [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M\d+} $signal_nets]] {
    set name [lindex $layer 1]
    if {[[[$block getTech] findLayer $name] getRoutingLevel] > 7} {
        fail "signal wires run on $name"
    }
}

# scan chains, once the cells are placed
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [set source [driver_of $net]] ne "NULL"} {
        set sender [$source getInst]
        if {[is_buffer $sender]} {
            set net [[$sender findITerm A] getNet]
        } elseif {[$sender findITerm CLK] ne "NULL"} {
            return [expr {[clock_of $sender] ne [clock_of $inst]}]
        } else {
            return 0
        }
    }
    return 0
}

if {$placed} {
    set chain_count [expr {$core_chains + $ring_chains}]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            fail "scan_in\[$chain\] is missing"
            continue
        }
        lassign [scan_chain [$term getNet] [llength $cells]] flops ports
        set end [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at [expr {[llength $end] ? [join $end] : "no scan output"}] after [llength $flops] flops"
            continue
        }
        set clocks [lsort -unique [lmap inst $flops { clock_of $inst }]]
        set expected [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
        if {$clocks ne $expected} {
            fail "chain $chain runs on $clocks, not $expected alone"
        }
        if {[first_stage [lindex $flops end]]} {
            fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
        }
        lappend lengths [llength $flops]
        puts "chain $chain: [llength $flops] flops on $clocks"
    }
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    if {[llength $core_lengths] == $core_chains
            && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "the clk chains are not balanced: $core_lengths"
    }

    # every scan flop is on a chain
    set scan_flops 0
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {[tcl::mathop::+ 0 {*}$lengths] != $scan_flops} {
        fail "the chains hold [tcl::mathop::+ 0 {*}$lengths] of $scan_flops scan flops"
    }

    # scan_en reaches the scan and clock-gate enables through a tree of buffers
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    if {[llength [[lindex $nets 0] getITerms]] != 1} {
        fail "scan_en drives [llength [[lindex $nets 0] getITerms]] pins, not one buffer"
    }
    set reached 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
    }
    if {$widest > 64} {
        fail "a net of the scan_en tree drives $widest pins"
    }
    puts "scan_en: $reached enables, at most $widest on one net"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] faults"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_floorplan: pass"
