# read_sdc only warns about a pattern that matches nothing; here it stops the stage. Queries by
# -of_objects carry no pattern, as in the procedures of the sign-off command that find the mean clock arrival.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] && ![string match -* [lindex $args end]]} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [strict_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc -mode $mode $constraints/$mode.sdc
foreach query $queries {
    rename $query {}
    rename strict_$query $query
}
if {[llength $unmatched]} {
    error "constraints that match nothing: [join $unmatched {, }]"
}

# wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
