# spare_groups counts the points of the spare grid where a group stands: a square grid of the
# given pitch, starting half a pitch inside the core's south-west corner, less the points inside
# a macro or its halo. Boxes and pitch are in database units.
proc spare_groups {core_box macro_boxes pitch} {
    lassign $core_box west south east north
    set groups 0
    for {set y [expr {$south + $pitch / 2}]} {$y < $north} {incr y $pitch} {
        for {set x [expr {$west + $pitch / 2}]} {$x < $east} {incr x $pitch} {
            set clear 1
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x + 1 > $x0 && $y < $y1 && $y + 1 > $y0} {
                    set clear 0
                    break
                }
            }
            incr groups $clear
        }
    }
    return $groups
}

# spare_area gives the area in um2 of the groups and of the ring_clk flops with their tie cell
proc spare_area {groups ring_flops} {
    set db [ord::get_db]
    set group_cells {INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 TIELOx1 TIELOx1 SDFHx1}
    set ring_cells [concat TIELOx1 [lrepeat $ring_flops SDFHx1]]
    set micron [[$db getTech] getDbUnitsPerMicron]
    set area 0.0
    foreach {count cells} [list $groups $group_cells 1 $ring_cells] {
        foreach cell $cells {
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        }
    }
    return $area
}
