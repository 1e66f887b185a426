source flow/settings.tcl

# One session times one corner, either the block itself (SIDE=block) or its timing view in a
# one-instance top (SIDE=view). The view side compares its figures with those that the block
# side of the same corner left in WORK, and with the view of the next slower corner.
set side $::env(SIDE)
set process_corner $::env(CORNER)
set work $::env(WORK)
set slower [dict get {ss {} tt ss ff tt} $process_corner]
set failures {}

# The view's arcs are tables, read at the 5 fF port load by linear interpolation between load
# points such as 2.88 and 11.52 fF, and rounded to 0.01 ps. That put the two sides up to 0.63 ps
# apart, so 2 ps leaves room for it and is still far below the block's 10 ps hold margin.
set tolerance 2.0

set outputs {echo_tdata[0] echo_tvalid hist_tready img_out_data[0] ring_out_data[0]}
set inputs {hist_tdata[0] echo_tready img_in_data[0] ring_in_data[0]}

if {$side eq "block"} {
    # the final netlist and extraction at this corner alone
    set corners [dict get {ss slow tt typical ff fast} $process_corner]
    source flow/load.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_verilog $::env(FINAL).v
    link_design $design
    read_spef $::env(FINAL).spef

    # constraints without the input drivers, as the views are written
    set ::clock_tree_built 1
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    source flow/read_constraints.tcl
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell
} else {
    set view $::env(VIEW)
    read_liberty $view
    set handle [open $view]
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} [read $handle 4096] -> library]} {
        puts "check_timing_views: $view has no library name"
        exit 1
    }
    close $handle

    # a top with the block alone, one top port for each of its ports
    set widths {}
    foreach pin [get_lib_pins $library/$design/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
            dict set widths $bus [expr {max($bit + 1, $known)}]
        } else {
            dict set widths $name 0
        }
        dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
    }
    set top [file join $work top_$process_corner.v]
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

    # The view's arcs carry no derate and its checks no clock uncertainty, both of which the top
    # adds. The top here adds the block's own, with the block's port load and ideal input
    # transitions, so that both sides must give the same figures.
    create_clock -name clk -period $clock_period [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 28 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_load 5 [all_outputs]
    set_input_delay 0 -clock clk [get_ports {hist_tdata[0] echo_tready img_in_data[0]}]
    set_input_delay 0 -clock ring_clk [get_ports {ring_in_data[0]}]
    set_output_delay 0 -clock clk [get_ports {echo_tdata[0] echo_tvalid hist_tready img_out_data[0]}]
    set_output_delay 0 -clock ring_clk [get_ports {ring_out_data[0]}]
}

# worst path from or to a port, or none
proc worst_path {delay direction port} {
    set ports [get_ports -quiet $port]
    if {![llength $ports]} {
        return {}
    }
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -$direction $ports]
    if {![llength $paths]} {
        lappend ::failures "$::process_corner: no $delay path $direction $port in the $::side"
    }
    lindex $paths 0
}

# Times count from the clock edge at the block's clock pin. The setup and hold of an input are
# the latest and earliest arrival at the port that its registers still accept.
set figures {}
foreach port [concat $outputs $inputs] {
    if {![llength [get_ports -quiet $port]]} {
        lappend failures "$process_corner: $port is missing from the $side"
    }
}
foreach port $outputs {
    foreach {figure delay} {output_max max output_min min} {
        set path [worst_path $delay to $port]
        if {[llength $path]} {
            dict set figures $port $figure [get_property $path arrival]
        }
    }
}
foreach port $inputs {
    set path [worst_path max from $port]
    if {[llength $path]} {
        set period [get_property [get_property $path endpoint_clock] period]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        dict set figures $port setup [expr {$period - $start - [get_property $path slack]}]
    }
    set path [worst_path min from $port]
    if {[llength $path]} {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        dict set figures $port hold [expr {$start - [get_property $path slack]}]
    }
}
set handle [open [file join $work ${side}_$process_corner.txt] w]
puts $handle $figures
close $handle

# figures that another session left, or none
proc read_figures {name} {
    set file [file join $::work $name.txt]
    if {![file readable $file]} {
        lappend ::failures "$::process_corner: no figures from $name to compare with"
        return {}
    }
    set handle [open $file]
    set figures [read $handle]
    close $handle
    return $figures
}

if {$side eq "view"} {
    # the view against the block at this corner
    set block [read_figures block_$process_corner]
    puts [format "%-18s %-10s %9s %9s %7s" port figure block view diff]
    dict for {port values} $figures {
        dict for {figure value} $values {
            if {![dict exists $block $port $figure]} {
                lappend failures "$process_corner: $figure of $port is missing from the block's figures"
                continue
            }
            set expected [dict get $block $port $figure]
            set difference [expr {$value - $expected}]
            puts [format "%-18s %-10s %9.2f %9.2f %7.2f" $port $figure $expected $value $difference]
            if {abs($difference) > $tolerance} {
                lappend failures [format "%s: %s of %s is %.2f ps in the view and %.2f ps in the block" \
                    $process_corner $figure $port $value $expected]
            }
        }
    }

    # Clock to output and input setup fall in size with each faster corner. A view written with
    # several corners loaded carries the slow clock-to-output at every corner. A setup below zero,
    # where the clock reaches the flop after the data, rises towards zero as both paths speed up.
    if {$slower ne ""} {
        set previous [read_figures view_$slower]
        foreach {figure ports text} [list output_max $outputs "clock to output" setup $inputs "setup"] {
            foreach port $ports {
                if {![dict exists $figures $port $figure] || ![dict exists $previous $port $figure]} {
                    lappend failures "$process_corner: no $text of $port to compare with $slower"
                    continue
                }
                set before [dict get $previous $port $figure]
                set after [dict get $figures $port $figure]
                if {!(abs($after) < abs($before))} {
                    lappend failures [format "%s of %s does not fall from %s to %s: %.2f, %.2f" \
                        $text $port $slower $process_corner $before $after]
                }
            }
        }
    }
}

foreach text $failures {
    puts $text
}
puts "check_timing_views: $side at $process_corner, [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
