source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $synthesis/$design.v
link_design $design
source flow/read_constraints.tcl
source $spare_grid

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM row
# Four banks and the template store, all fakeram_256x64, packed to the west along the top of the
# core. Each pair of banks turns its pin edges into one channel, and the template store is MY,
# so that its pins face east onto the filter's coefficient registers.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" u_input.*] { get_full_name $cell }]]
set template [get_full_name [get_cells u_sequencer.wide.u_template.u_ram]]
set histogram_channel [expr {[llength [get_ports hist_*]] * $edge_pitch + 2 * $macro_halo}]
set sram_row [list \
    [lindex $banks 0] MY $pin_channel \
    [lindex $banks 1] R0 $histogram_channel \
    [lindex $banks 2] MY $pin_channel \
    [lindex $banks 3] R0 $macro_halo \
    $template MY 0]

# outline
# The cells are counted after the scan swap, so every DFFHQN counts at the area of its SDFH twin,
# with the macros at their LEF outline and the spare cells that the core's grid will hold, for the
# outline's report line.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]
set track [expr {double([[[$db getTech] findLayer M4] getPitch]) / $micron}]
set margins [expr {2 * $core_margin}]

# The release fills the slot of the 12-tap derivative, so its core is that derivative's, given in
# the settings, rather than sized again for its own cells. The spare groups follow from the core
# and the SRAM row as there, in the same loop.
set groups 0
for {set round 0} {$round < 10} {incr round} {
    set spares [spare_area $groups $ring_spares]
    lassign $slot_core core_width core_height core_bottom
    set core_box [lmap value [list $core_margin $core_bottom [expr {$core_margin + $core_width}] \
        [expr {$core_bottom + $core_height}]] { expr {round($value * $micron)} }]
    set x [lindex $core_box 0]
    set macro_boxes {}
    set halo [expr {round($macro_halo * $micron)}]
    foreach {name orientation gap} $sram_row {
        set master [[$block findInst $name] getMaster]
        lappend macro_boxes [list [expr {$x - $halo}] [expr {[lindex $core_box 3] - [$master getHeight] - $halo}] \
            [expr {$x + [$master getWidth] + $halo}] [expr {[lindex $core_box 3] + $halo}]]
        set x [expr {$x + [$master getWidth] + round($gap * $micron)}]
    }
    set count [spare_groups $core_box $macro_boxes [expr {round($spare_pitch * $micron)}]]
    if {$count == $groups} {
        break
    }
    set groups $count
}
set die_width [expr {$core_width + $margins}]
set die_height [expr {$core_height + $margins}]
puts [format "outline: cells %.1f um2, macros %.1f um2, spares %.1f um2 in %d groups, core %.3f x %.3f um at %.3f, die %.3f x %.3f um" \
    $cell_area $macro_area $spares $groups $core_width $core_height $core_bottom $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_bottom [expr {$core_width + $core_margin}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set x [expr {double([$core xMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
foreach {name orientation gap} $sram_row {
    set master [[$block findInst $name] getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation $orientation
    set x [expr {$x + $width + $gap}]
}

source flow/pins.tcl
source flow/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

set stage_centres [list west [expr {($core_west + $core_east) / 2}] east]
source grade2/fences.tcl

# bus band blockage
# Partial blockages cover the band between the fences and the core edges, so that global
# placement fills the band to band_density at most and moves the rest north and south.
set fences [lsort -real -index 0 [lmap region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]
}]]
set west $core_west
foreach span [concat $fences [list [list $core_east $core_east]]] {
    lassign $span fence_west fence_east
    if {$fence_west - $west > $site_width} {
        set blockage [odb::dbBlockage_create $block [expr {round($west * $micron)}] [expr {round($fence_bottom * $micron)}] \
            [expr {round($fence_west * $micron)}] [expr {round($fence_top * $micron)}]]
        $blockage setMaxDensity $band_density
        puts [format "band blockage: x %.3f to %.3f um at %d%%" $west $fence_west $band_density]
    }
    set west $fence_east
}

source compact/band_straps.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
