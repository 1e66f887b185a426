# worst setup and hold slack of the paths that the crossing repair changes, on an extracted layout
set corners {slow fast}
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

proc flops {pattern} {
    get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == D"
}

set groups [list \
    "configuration ack"   [flops {u_ring_core.cross_config_ack*}] \
    "configuration take"  [concat [flops {u_ring_core.config_*}] [flops {u_ring_core.cross_copy_request*}]] \
    "template mark"       [flops {u_ring_core.template_written*}] \
    "template ack"        [flops {u_ring_core.cross_template_ack*}] \
    "ring node"           [flops {u_ring.*}] \
]

proc worst {pins scene delay} {
    set paths [find_timing_paths -to $pins -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

foreach {label pins} $groups {
    if {![llength $pins]} {
        error "paths: no endpoints for $label"
    }
    puts [format "path %-20s setup SS %8s  hold FF %7s  (%d endpoints)" $label \
        [worst $pins slow max] [worst $pins fast min] [llength $pins]]
}
