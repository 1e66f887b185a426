# SRAM row
# The row runs along the north edge of the core, packed to the west: banks 0 and 1, the channel
# under the histogram pins, banks 2 and 3, then the template store. Each pair of banks turns its
# pin edges (west in R0, east in MY) into one common channel.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] { get_full_name $cell }]]
set template [get_full_name [get_cells -filter "ref_name == fakeram7_128x64" *]]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $micron}]
set x [expr {double([$core xMin]) / $micron}]

# the channel between banks 1 and 2 is as wide as the histogram pins above it, with a halo each side
set histogram_channel [expr {[llength [get_ports hist_*]] * $edge_pitch + 2 * $macro_halo}]

set row [list \
    [lindex $banks 0] MY $pin_channel \
    [lindex $banks 1] R0 $histogram_channel \
    [lindex $banks 2] MY $pin_channel \
    [lindex $banks 3] R0 $macro_halo \
    $template MY 0]
foreach {name orientation gap} $row {
    set master [[$block findInst $name] getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation $orientation
    set x [expr {$x + $width + $gap}]
}
