# place_row puts the ports in order along one edge of the die, from the start coordinate on,
# at a pitch, taking the layers in turn
proc place_row {ports edge start pitch layers} {
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set position $start
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list [expr {double([$die xMax]) / $micron}] $position] }
            south { set location [list $position 0] }
            north { set location [list $position [expr {double([$die yMax]) / $micron}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr index
    }
}

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc instance_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($corner) / $micron} }
}

# image bus
# The bus crosses the die in a band right under the SRAM row, bit 0 south, with img_in on the west
# edge and img_out on the east edge at the same heights. Neighbouring bits alternate between M4
# and M6, so each layer holds its pins two tracks apart.
set bus_width [llength [ports_in_order {img_in_data[*] img_in_valid}]]
set band_top [expr {[lindex [instance_box [lindex $banks 0]] 1] - $macro_halo}]
set band_bottom [expr {$band_top - $bus_width * $bus_pitch}]
set bus_start [expr {$band_bottom + $bus_pitch / 2}]
place_row [ports_in_order {img_in_data[*] img_in_valid}] west $bus_start $bus_pitch $bus_layers
place_row [ports_in_order {img_out_data[*] img_out_valid}] east $bus_start $bus_pitch $bus_layers

# histogram input, over the channel between banks 1 and 2
set histogram_ports [ports_in_order {hist_tdata[*] hist_tvalid hist_tlast hist_tready}]
set channel_west [lindex [instance_box [lindex $banks 1]] 2]
set channel_east [lindex [instance_box [lindex $banks 2]] 0]
set histogram_start [expr {($channel_west + $channel_east - ([llength $histogram_ports] - 1) * $edge_pitch) / 2}]
place_row $histogram_ports north $histogram_start $edge_pitch $edge_layer

# south edge: echo output at the west end, register ring at the east end, and the clock,
# reset and test pins around the middle with clk at the centre
set core_west [expr {double([$core xMin]) / $micron}]
set core_east [expr {double([$core xMax]) / $micron}]
set echo_ports [ports_in_order {echo_tdata[*] echo_tuser[*] echo_tvalid echo_tlast echo_tready}]
place_row $echo_ports south [expr {$core_west + 1.0}] $edge_pitch $edge_layer

set ring_ports [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
place_row $ring_ports south [expr {$core_east - 1.0 - ([llength $ring_ports] - 1) * $edge_pitch}] $edge_pitch $edge_layer

set middle_ports [ports_in_order {scan_in[*] scan_en test_mode rst_n clk scan_out[*]}]
set clock_index [lsearch -exact $middle_ports clk]
set middle [expr {($core_west + $core_east) / 2}]
place_row $middle_ports south [expr {$middle - $clock_index * $edge_pitch}] $edge_pitch $edge_layer
