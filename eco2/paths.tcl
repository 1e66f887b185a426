# worst setup and hold slack of the paths that the range check changes, on an extracted layout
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

# clock-gate enables of the header registers
set enables {}
foreach pin [get_pins -of_objects [get_cells {u_input.header_*}] -filter "name == CLK"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} {
            lappend enables [get_pins -of_objects $gate -filter "name == ENA"]
        }
    }
}

set groups [list \
    "bank state"          [flops {u_input.bank_state*}] \
    "bin counter"         [flops {u_input.bin_count*}] \
    "hist_tready"         [flops {u_input.hist_tready*}] \
    "header gate enables" [lsort -unique $enables] \
    "receiver state"      [flops {u_input.rx_state*}] \
    "framing error"       [flops {u_input.framing_error*}] \
    "range flop"          [get_pins -quiet [list $::env(RANGE_FLOP)/D]] \
    "ID read data"        [flops {u_ring.ring_out_data[0]* u_ring.ring_out_data[1]*}] \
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
        puts "path $label: no pins"
        continue
    }
    puts [format "path %-20s setup SS %7s  hold FF %7s  (%d endpoints)" $label \
        [worst $pins slow max] [worst $pins fast min] [llength $pins]]
}
