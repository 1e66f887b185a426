# spare cells
# Groups of RVT gates and one scan flop stand on a square grid over the standard-cell rows, fixed,
# with their inputs on tie cells of their own. A metal-only fix takes them by the name spare_*.
# The gates are dont_touch. The flops are not, since the tree builder stops on a dont_touch sink,
# and each flop clocks from the root net of its clock, so that the tree gives it an ungated leaf.
set spare_gates {
    inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 buf_1 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
}
set flavour ASAP7_75t_R
set scan_enable [$block findNet scan_en]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]

# fixed shapes that a group must keep clear of: macros with their halo, fences and taps
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $micron)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepouts [concat $keepouts $macro_boxes]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc clear_of {keepouts west south east north} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$west < $x1 && $east > $x0 && $south < $y1 && $north > $y0} {
            return 0
        }
    }
    return 1
}

# row_at gives the row at height y nearest to x, since rows beside the SRAMs are cut into pieces
proc row_at {x y} {
    set best NULL
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# place_side_by_side puts the cells in one row, on sites, at the free place nearest to x, and
# fixes them; it gives 0 when the row has no room
proc place_side_by_side {cells row x} {
    global keepouts site_width core
    set box [$row getBBox]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set found 0
    for {set step 0} {$step < [$row getSiteCount] && !$found} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {$x >= [$box xMin] && $x + $width <= [$box xMax]
                    && [clear_of $keepouts $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        return 0
    }
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    lappend keepouts [list [expr {$x - $width}] [$box yMin] $x [$box yMax]]
    return 1
}

proc tie_low {name} {
    global block db flavour
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_$flavour] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L] connect $net
    return $tie
}

proc spare_flop {name clock tie} {
    global block db flavour scan_enable
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_$flavour] $name]
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm D] connect [[$tie findITerm L] getNet]
    set output [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm QN] connect $output
    return $flop
}

# groups
set pitch [expr {round($spare_pitch * $micron)}]
set groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set row [row_at $x $y]
        if {$row eq "NULL" || ![clear_of $macro_boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
            continue
        }
        set group [format spare_g%02d $groups]
        set gate_tie [tie_low ${group}_tie_gates]
        set cells [list $gate_tie]
        foreach {name cell} $spare_gates {
            set gate [odb::dbInst_create $block [$db findMaster ${cell}_$flavour] ${group}_$name]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [[$gate_tie findITerm L] getNet]
                }
            }
            $gate setDoNotTouch 1
            lappend cells $gate
        }
        set flop_tie [tie_low ${group}_tie_flop]
        lappend cells $flop_tie [spare_flop ${group}_flop clk $flop_tie]
        if {![place_side_by_side $cells $row $x]} {
            error "spares: no room for $group in row [$row getName]"
        }
        lassign [[lindex $cells 0] getLocation] x0 y0
        puts [format "spare group %s: %d cells at %.2f %.2f um" $group [llength $cells] \
            [expr {double($x0) / $micron}] [expr {double($y0) / $micron}]]
        incr groups
    }
}

# ring_clk spares by the ring node
set ring_x 0
set ring_y 0
set ring_flops 0
foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        incr ring_x $x
        incr ring_y $y
        incr ring_flops
    }
}
set ring_x [expr {$ring_x / $ring_flops}]
set ring_y [expr {$ring_y / $ring_flops}]
set tie [tie_low spare_ring_tie]
set cells [list $tie]
for {set index 0} {$index < $ring_spares} {incr index} {
    lappend cells [spare_flop spare_ring_flop_$index ring_clk $tie]
}
if {![place_side_by_side $cells [row_at $ring_x $ring_y] $ring_x]} {
    error "spares: no room for the ring_clk flops"
}
lassign [[lindex $cells 0] getLocation] x0 y0
puts [format "spare ring_clk flops: %d at %.2f %.2f um, by %d ring flops" $ring_spares \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] $ring_flops]

# tie nets stay as they are, so that no repair buffers them
foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}
