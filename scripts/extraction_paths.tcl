# Setup paths at SS in the functional mode to the endpoint pins listed in ENDPOINTS, on a routed
# database with the parasitics of SPEF, each reported with its full clock paths for
# compare_extraction.py.
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/read_constraints.tcl

read_spef $::env(SPEF)
# TIMER_SETTINGS names a file of the timer's own settings, sourced once the extraction is read
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}

set report $::env(REPORT)
close [open $report w]
set file [open $::env(ENDPOINTS)]
foreach line [split [read $file] \n] {
    lassign $line endpoint
    if {$endpoint eq ""} {
        continue
    }
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        set pins [get_ports -quiet $endpoint]
    }
    if {![llength $pins]} {
        error "endpoint $endpoint is not in the design"
    }
    set out [open $report a]
    puts $out "endpoint $endpoint"
    close $out
    report_checks -path_delay max -to $pins -format full_clock_expanded -fields {capacitance net} -digits 2 >> $report
}
close $file
