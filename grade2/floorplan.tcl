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

# slot of release 1.1
# Die, rows, tracks, SRAM places and every signal pin shape come from the released final layout,
# so the outline and the pins are those of 1.1 whatever the size of the new netlist.
read_def -floorplan_initialize $slot
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set placed_pins 0
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} {
        incr placed_pins
    } else {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "slot: pins without a place in $slot: [lrange $unplaced 0 9]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "slot: SRAM [$inst getName] has no place in $slot"
    }
}
puts "slot: $placed_pins pins, core [expr {[$core dx] / double($micron)}] x [expr {[$core dy] / double($micron)}] um"

# image bus band, under the SRAM row, as the released pins put it
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] { get_full_name $cell }]]
set bank_box [[$block findInst [lindex $banks 0]] getBBox]
set band_top [expr {double([$bank_box yMin]) / $micron - $macro_halo}]
set bus_width [llength [get_ports {img_in_data[*] img_in_valid}]]
set band_bottom [expr {$band_top - $bus_width * $bus_pitch}]

source flow/scan_swap.tcl
source grade2/fences.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
