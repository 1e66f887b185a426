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

# outline
# The core is sized for the netlist after the scan swap, so every DFFHQN counts at the area of
# its SDFH twin. Macros count at their LEF outline.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]

# The die, not the core, is twice as wide as tall, because the integrator places the outline.
# Its height solves (aspect_ratio * h - 2 m) (h - 2 m) = core area for the margin m. The core
# height is then rounded to whole rows and the die width to whole sites, so the die ratio is
# exact to within one site.
set margins [expr {2 * $core_margin}]
set linear [expr {$margins * ($aspect_ratio + 1)}]
set constant [expr {$margins * $margins - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
set rows [expr {round(($die_height - $margins) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $margins}]
set sites [expr {round(($aspect_ratio * $die_height - $margins) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + $margins}]

# The SRAMs hang from the top of the core, and their pins must lie on the M4 tracks, so the
# core top is put on the M4 pitch by moving whole rows of margin from the top to the bottom.
set track [expr {double([[[$db getTech] findLayer M4] getPitch]) / $micron}]
foreach shift {0 1 2 3 4 -1 -2 -3 -4} {
    set core_bottom [expr {$core_margin + $shift * $row_height}]
    set steps [expr {($core_bottom + $core_height) / $track}]
    if {abs($steps - round($steps)) < 1e-6} {
        break
    }
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.3f, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $core_bottom $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_bottom [expr {$core_width + $core_margin}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
