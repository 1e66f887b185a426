# ring node region
# The filter's lanes fill the south-east corner, and without a region the placer left the ring
# node some 50 um west of its pins. ring_region creates an inclusive region by the ring pins, from
# the south-east corner of the core westward to ring_region_reach um beyond the westmost ring pin,
# tall enough to hold the ring node's registers at ring_region_density, and puts the ring node's
# named cells (u_ring, u_reset_ring) in it. Other cells may share the region.
proc ring_region {} {
    global ring_region_reach ring_region_density
    set block [ord::get_db_block]
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
    set pin_west [$core xMax]
    foreach term [$block getBTerms] {
        if {[string match ring_* [$term getName]]} {
            foreach pin [$term getBPins] {
                set pin_west [expr {min($pin_west, [[$pin getBBox] xMin])}]
            }
        }
    }
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_ring.* [$inst getName]] || [string match u_reset_ring.* [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        }
    }
    set west [expr {$pin_west - round($ring_region_reach * $micron)}]
    set width [expr {double([$core xMax] - $west) / $micron}]
    set rows [expr {int(ceil($area / $ring_region_density / $width / ([$site getHeight] / double($micron))))}]
    set north [expr {[$core yMin] + $rows * [$site getHeight]}]
    set region [odb::dbRegion_create $block ring_node]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [$core yMin] [$core xMax] $north
    set group [odb::dbGroup_create $region ring_node]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region ring_node: %d cells, %.1f um2, x %.3f to %.3f, y %.3f to %.3f um" [llength $members] $area \
        [expr {double($west) / $micron}] [expr {double([$core xMax]) / $micron}] \
        [expr {double([$core yMin]) / $micron}] [expr {double($north) / $micron}]]
    return $region
}
