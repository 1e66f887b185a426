# Each corner's timing view is written in a session that loads that corner alone. With several
# corners loaded, every view gets the slow clock-to-output, which would hide hold at the top.
set view $::env(VIEW)
set corners [dict get {physical slow func slow shift slow ss slow tt typical ff fast} $view]
source flow/load.tcl
read_db $::env(FINAL).odb
set ::clock_tree_built 1
set views $::env(VIEWS)
file mkdir $views

if {$view eq "physical"} {
    # abstract
    # Every layer in use is blocked over the whole outline. The top has no reason to route across,
    # since the image bus already passes through the block.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # netlists
    # The logical netlist leaves out fill and tap cells, which have no function. The physical one
    # keeps every cell with its supply connections, for LVS at the top.
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v

    # pin order
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set order [list 0 $y]
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                    set order [list 1 $x]
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                    set order [list 2 $y]
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                    set order [list 3 $x]
                } else {
                    error "pin [$term getName] does not touch the die edge"
                }
                set direction [string tolower [$term getIoType]]
                set layer [[$box getTechLayer] getName]
                lappend rows [list {*}$order [$term getName] $direction $edge $layer $x $y]
            }
        }
    }
    set table [open $views/${design}_pins.txt w]
    puts $table [format "%-18s %-6s %-5s %-5s %9s %9s" pin dir edge layer x y]
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
        lassign $row side position name direction edge layer x y
        puts $table [format "%-18s %-6s %-5s %-5s %9.3f %9.3f" $name $direction $edge $layer $x $y]
    }
    close $table
    puts "pins written: [llength $rows]"
} elseif {$view in {func shift}} {
    # boundary constraints of one mode
    # The port delays count from the register nearest the mean clock arrival, which is measured in
    # the timed mode, and a session without scenes times one mode only. Each mode is therefore
    # written in a session of its own.
    set mode $view
    source flow/read_constraints.tcl
    write_sdc -mode $mode $views/${design}_$mode.sdc
} else {
    read_spef $::env(FINAL).spef

    # The timing views are written without the input drivers of the constraints, so that no
    # driver delay enters the arcs and the top's own drivers are not counted twice.
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    source flow/read_constraints.tcl
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell

    write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
}
