# band straps
# pdngen draws each M5 strap across the whole core, so the bus band's extra straps are copies of
# the core straps, shifted by band_strap_pitch and cut to the band's rows, with copies of their via
# stacks down to the M2 rails and of the patches that pdngen lays between the vias.
set shift [expr {round($band_strap_pitch * $micron)}]
set bottom [expr {round($fence_bottom * $micron)}]
set top [expr {round($fence_top * $micron)}]
set m5 [[$db getTech] findLayer M5]
set added_straps 0
set added_vias 0
set added_patches 0

# M5 shapes already drawn, which a copy must clear by the spacing of the straps
set m5_shapes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
proc clear_of_m5 {shapes west south east north} {
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$west < $x1 + 72 && $east > $x0 - 72 && $south < $y1 + 72 && $north > $y0 - 72} {
            return 0
        }
    }
    return 1
}

foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set straps {}
        set vias {}
        set patches {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[$box getTechLayer] ne $m5 && [$box getDX] < $shift / 4} {
                lappend patches $box
            } elseif {[$box getTechLayer] eq $m5 && [$box yMin] <= $bottom && [$box yMax] >= ($bottom + $top) / 2} {
                lappend straps $box
            }
        }
        foreach strap $straps {
            if {[$strap xMax] + $shift > [$core xMax]} {
                continue
            }
            set end [expr {min($top + 36, [$strap yMax])}]
            if {![clear_of_m5 $m5_shapes [expr {[$strap xMin] + $shift}] [expr {$bottom - 36}] [expr {[$strap xMax] + $shift}] $end]} {
                continue
            }
            odb::dbSBox_create $swire $m5 [expr {[$strap xMin] + $shift}] [expr {$bottom - 36}] \
                [expr {[$strap xMax] + $shift}] $end [$strap getWireShapeType]
            incr added_straps
            foreach via $vias {
                lassign [$via getViaXY] x y
                if {$x < [$strap xMin] || $x > [$strap xMax] || $y < $bottom || $y > $end} {
                    continue
                }
                set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
                if {[[$definition getTopLayer] getName] ni {M3 M4 M5}} {
                    continue
                }
                odb::dbSBox_create $swire $definition [expr {$x + $shift}] $y [$via getWireShapeType]
                incr added_vias
            }
            foreach patch $patches {
                if {[$patch xMin] < [$strap xMin] - 36 || [$patch xMax] > [$strap xMax] + 36
                        || [$patch yMin] < $bottom - 36 || [$patch yMax] > $end} {
                    continue
                }
                odb::dbSBox_create $swire [$patch getTechLayer] [expr {[$patch xMin] + $shift}] [$patch yMin] \
                    [expr {[$patch xMax] + $shift}] [$patch yMax] [$patch getWireShapeType]
                incr added_patches
            }
        }
    }
}
puts "band straps: $added_straps M5 straps, $added_vias vias and $added_patches via patches at $band_strap_pitch um in the bus band"
