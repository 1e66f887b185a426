set design vanderhoof_hpu
set corners {ss tt ff}
set failures {}

define_corners {*}$corners
foreach corner $corners {
    set file $::env([string toupper $corner])
    set handle [open $file]
    regexp {library\s*\(\s*"?(\w+)"?\s*\)} [read $handle 4096] -> library($corner)
    close $handle
    read_liberty -corner $corner $file
}

# a top with the block alone, one top port for each of its ports
set widths {}
foreach pin [get_lib_pins $library(ss)/$design/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
        dict set widths $bus [expr {max($bit + 1, $known)}]
    } else {
        dict set widths $name 0
    }
    dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
}
set top [file join $::env(WORK) top.v]
set handle [open $top w]
puts $handle "module top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
}
puts $handle "  $design block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design top

# boundary arcs at a 20 ps input transition and a 5 fF load, with the clock tree inside the block
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [get_ports {hist_tdata[0]}]
set_output_delay 0 -clock clk [get_ports {echo_tdata[0]}]

proc slack {corner side args} {
    set path [find_timing_paths -corner $corner -path_delay $side {*}$args]
    if {![llength $path]} {
        lappend ::failures "$corner: no $side path $args"
        return 0
    }
    get_property $path slack
}

puts [format "%-6s %10s %10s %10s %10s %10s" corner setup hold output_max output_min clock_cap]
foreach corner $corners {
    set setup [expr {941 - [slack $corner max -from [get_ports {hist_tdata[0]}]]}]
    set hold [expr {-[slack $corner min -from [get_ports {hist_tdata[0]}]]}]
    set latest($corner) [expr {941 - [slack $corner max -to [get_ports {echo_tdata[0]}]]}]
    set earliest [slack $corner min -to [get_ports {echo_tdata[0]}]]
    set capacitance [get_property [get_lib_pins $library($corner)/$design/clk] capacitance]
    puts [format "%-6s %10.2f %10.2f %10.2f %10.2f %10.3f" $corner $setup $hold $latest($corner) $earliest $capacitance]
}

# A view written with several corners loaded carries the slow clock-to-output at every corner.
if {!($latest(ff) < $latest(tt) && $latest(tt) < $latest(ss))} {
    lappend failures [format "clock to output does not fall from ss to tt to ff: %.2f, %.2f, %.2f" $latest(ss) $latest(tt) $latest(ff)]
}

foreach text $failures {
    puts $text
}
puts "check_timing_views: [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
