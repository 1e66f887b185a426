# Worst setup slack at SS in the functional mode, by unit and by port path, of a placed or routed
# database. With SPEF given the wires are extracted; otherwise they are estimated from placement
# (or from global routes where the database has them).
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
source flow/read_constraints.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# units by the names of their registers, the first pattern that matches wins
set units {
    "pile-up divider stages"      {u_pileup.divider*}
    "pile-up, other"              {u_pileup.*}
    "filter output lanes"         {u_filter.output_lane*}
    "filter, other"               {u_filter.*}
    "finalizer divider"           {u_finalize.quotient* u_finalize.remainder* u_finalize.divisor* u_finalize.bit_index*}
    "finalizer, other"            {u_finalize.*}
    "background"                  {u_background.*}
    "peak search"                 {u_peak.*}
    "input buffer"                {u_input.*}
    "sequencer"                   {u_sequencer.*}
    "echo FIFO"                   {u_echo_fifo.*}
    "image bus"                   {u_passthrough.*}
    "ring and crossings"          {u_ring* u_reset*}
}
set near 60.0

proc add {label slack} {
    global worst count close near
    if {![string is double -strict $slack] || $slack > 1e20} {
        return
    }
    if {![info exists worst($label)] || $slack < $worst($label)} {
        set worst($label) $slack
    }
    incr count($label)
    if {$slack < $near} {
        incr close($label)
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master]} {
        add "clock-gate enables" [get_property [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "name == ENA"] slack_max]
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == input && name != clk"] {
            add "SRAM inputs" [get_property $pin slack_max]
        }
        continue
    }
    if {![regexp {^(SDFH|DFF)} $master]} {
        continue
    }
    set pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "name == D"]
    foreach {label patterns} $units {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {$hit} {
            add $label [get_property $pin slack_max]
            break
        }
    }
}

foreach {label patterns} [concat $units {"SRAM inputs" {} "clock-gate enables" {}}] {
    if {[info exists worst($label)]} {
        puts [format "unit %-24s %6d endpoints  worst %+8.1f ps  within %.0f ps %5d" $label $count($label) \
            $worst($label) $near [expr {[info exists close($label)] ? $close($label) : 0}]]
    } else {
        puts [format "unit %-24s no endpoint" $label]
    }
}

# port paths
foreach {label direction ports} {
    "hist_tdata, hist_tvalid, hist_tlast in" from {hist_tdata[*] hist_tvalid hist_tlast}
    "hist_tready out"                       to   {hist_tready}
    "echo_tready in"                        from {echo_tready}
    "echo_tdata, tuser, tvalid, tlast out"  to   {echo_tdata[*] echo_tuser[*] echo_tvalid echo_tlast}
    "img_in_* in"                           from {img_in_data[*] img_in_valid}
    "img_out_* out"                         to   {img_out_data[*] img_out_valid}
} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        puts [format "port %-40s worst %+8.1f ps" $label [get_property [lindex $paths 0] slack]]
    } else {
        puts [format "port %-40s no path" $label]
    }
}

# image-bus stages: where the flops of each stage lie
for {set stage 1} {$stage <= 3} {incr stage} {
    set xs {}
    foreach cell [get_cells u_passthrough.data${stage}\[*] {
        lappend xs [lindex [[sta::sta_to_db_inst $cell] getLocation] 0]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "stage %d of the image bus: %d flops, x %.1f to %.1f um, mean %.1f um" $stage [llength $xs] \
        [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}] [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}] \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}]]
}

# worst paths, where PATHS asks for them: the registers or ports at their ends and the cells
# between them, buffers and inverters counted apart
if {[info exists ::env(PATHS)] && $::env(PATHS) > 0} {
    set paths [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 $::env(PATHS)-1] {
        set cells 0
        set buffers 0
        set start [get_property $path startpoint]
        set launch [expr {[llength [get_cells -quiet -of_objects $start]] ? [get_full_name [get_cells -of_objects $start]] : ""}]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] eq $launch} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                incr buffers
            }
            incr cells
        }
        puts [format "path %+8.1f ps  %d cells, %d of them buffers or inverters" [get_property $path slack] $cells $buffers]
        puts "  from [get_full_name $start]"
        puts "  to   [get_full_name [get_property $path endpoint]]"
    }
}
