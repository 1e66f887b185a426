# The outline, SRAM row, pins, taps and grid of release 1.0 at the derivative's utilization,
# then the stage fences, the bus band blockage and the band's extra straps.
source flow/floorplan.tcl

set stage_centres [list west [expr {($core_west + $core_east) / 2}] east]
source grade2/fences.tcl

# bus band blockage
# Partial blockages cover the band between the fences and the core edges, so that the placer
# fills the band to band_density at most and moves the rest of the logic north and south.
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
