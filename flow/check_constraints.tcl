source flow/load.tcl
set mode $::env(MODE)
read_db $results/2_place.odb
source flow/read_constraints.tcl

# read_report gives the lines of a report without blanks
proc read_report {report} {
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    lsearch -all -inline -not -exact $lines {}
}

# every output has its delay, every endpoint is timed and no loop is left
set report $results/check_setup_$mode.txt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $report
if {[llength [read_report $report]]} {
    error "check_setup in $mode mode:\n[join [read_report $report] \n]"
}

# Every input has its delay, but for the asynchronous resets, which a maximum delay bounds
# instead. The report lists each port on a line of its own under its count.
set report $results/check_inputs_$mode.txt
check_setup -verbose -no_input_delay > $report
set missing {}
foreach line [lrange [read_report $report] 1 end] {
    if {[string trim $line] ni $asynchronous_inputs} {
        lappend missing [string trim $line]
    }
}
if {[llength $missing]} {
    error "inputs without a delay in $mode mode: $missing"
}
puts "constraints in $mode mode: clean"
