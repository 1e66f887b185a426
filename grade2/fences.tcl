# image-bus stage fences
# Each bus stage keeps its 257 flops and its clock gate in a fence in the bus band: stage 1 by the
# west pins, stage 2 at mid-width and stage 3 by the east pins, so that the port paths stay short
# and the bus crosses the die between stages. A gap at the core edge leaves room for the port
# buffers, which join no fence.
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]
set core_west [expr {double([$core xMin]) / $micron}]
set core_east [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set fence_bottom [expr {$core_bottom + ceil(($band_bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
set fence_top [expr {$core_bottom + floor(($band_top - $core_bottom) / $row_height + 1e-6) * $row_height}]

set stage 1
foreach centre $stage_centres {
    set members [get_cells [list u_passthrough.data${stage}\[* u_passthrough.valid${stage}* u_passthrough.u_gate${stage}.*]]
    set area 0.0
    foreach cell $members {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    set width [expr {ceil($area / $fence_density / ($fence_top - $fence_bottom) / $site_width) * $site_width}]
    switch $centre {
        west { set west [expr {$core_west + $fence_gap}] }
        east { set west [expr {$core_east - $fence_gap - $width}] }
        default { set west [expr {$core_west + round(($centre - $width / 2 - $core_west) / $site_width) * $site_width}] }
    }
    set region [odb::dbRegion_create $block image_stage$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $micron)}] [expr {round($fence_bottom * $micron)}] \
        [expr {round(($west + $width) * $micron)}] [expr {round($fence_top * $micron)}]
    set group [odb::dbGroup_create $region image_stage$stage]
    foreach cell $members {
        $group addInst [sta::sta_to_db_inst $cell]
    }
    puts [format "fence image_stage%d: %d cells, %.1f um2, x %.3f to %.3f, y %.3f to %.3f um" $stage \
        [llength $members] $area $west [expr {$west + $width}] $fence_bottom $fence_top]
    incr stage
}
