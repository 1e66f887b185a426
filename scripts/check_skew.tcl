source flow/settings.tcl

if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
    puts "check_skew: no DEF given"
    exit 1
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF TT}} {
    puts "check_skew: unknown corner $corner"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(DEF)
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
# A routed layout is timed on its own extraction. The estimate from placement serves only the
# layouts that have none, and a SPEF that is named must be read, or the check fails.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
} else {
    if {![file isfile $spef] || ![file readable $spef]} {
        puts "check_skew: SPEF $spef not found"
        exit 1
    }
    if {[catch {read_spef $spef} message]} {
        puts "check_skew: SPEF $spef not read: $message"
        exit 1
    }

    # A SPEF of another netlist reads without error and leaves the nets bare, so every driver in
    # the clock network must have parasitics. The report lists each bare driver after its count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts 0
    set expected 0
    set listed 0
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count]} {
            incr counts
            incr expected $count
            continue
        }
        incr listed
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            puts "check_skew: unparsed line of the annotation report: $line"
            exit 1
        }
        if {[llength [get_property $driver clocks]]} {
            lappend bare $name
        }
    }
    if {$counts != 2 || $listed != $expected} {
        puts "check_skew: annotation report not understood, $listed drivers listed of $expected"
        exit 1
    }
    if {[llength $bare]} {
        puts "check_skew: SPEF $spef leaves [llength $bare] clock drivers without parasitics, such as [lindex $bare 0]"
        exit 1
    }
    set parasitics "parasitics read from $spef"
}

# the arrival queries below read the timing graph without updating it
sta::find_timing_cmd 1
set block [ord::get_db_block]
set failures {}

# tree cells behind each clock port, through clock gates
proc tree_cells {port} {
    set count 0
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $cell]} {
                incr count
            } elseif {![string match ICG* $cell]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

# latest rising arrival at a pin, in ps, or an empty string where no clock arrives
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set time [$path arrival]
    if {$time > 1e-6} {
        return ""
    }
    expr {$time * 1e12}
}

# registers on port paths, through any logic
proc sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}
proc clock_or_test {port} {
    foreach pattern {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*} {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}
set port_registers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [clock_or_test [$term getName]]} {
        continue
    }
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    set nets [list [$term getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != $output} {
                continue
            }
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                dict set port_registers [string map {\\ ""} [$inst getName]] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] != $output && [$other getSigType] eq "SIGNAL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
}

puts "check_skew: $corner corner, $parasitics"
set sinks 0
foreach clock {clk ring_clk} {
    set buffers [tree_cells $clock]
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            lappend latencies [list $time [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    if {![llength $latencies]} {
        lappend failures "$clock reaches no register"
        continue
    }
    incr sinks [llength $latencies]
    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    set total 0.0
    foreach entry $latencies {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $latencies]}]
    puts [format "%-8s %5d sinks %5d tree cells  latency min %7.1f mean %7.1f max %7.1f  skew %6.1f ps" \
        $clock [llength $latencies] $buffers $earliest $mean $latest [expr {$latest - $earliest}]]
    puts "         earliest $first, latest $last"

    # port registers against the mean arrival
    set early 0.0
    set late 0.0
    set early_name ""
    set late_name ""
    set count 0
    foreach entry $latencies {
        lassign $entry time name
        if {![dict exists $port_registers $name]} {
            continue
        }
        incr count
        set offset [expr {$time - $mean}]
        if {$offset < $early} {
            set early $offset
            set early_name $name
        }
        if {$offset > $late} {
            set late $offset
            set late_name $name
        }
    }
    puts [format "         %d port registers from %+.1f to %+.1f ps of the mean" $count $early $late]
    if {$count} {
        puts "         earliest $early_name, latest $late_name"
    }

    if {$buffers == 0} {
        lappend failures "$clock has no clock tree"
    }
    if {[llength $unclocked]} {
        lappend failures "[llength $unclocked] clock pins of $clock see no clock, such as [lindex $unclocked 0]"
    }
}

# a clock pin left off the tree belongs to neither clock
set registers [llength [all_registers -clock_pins]]
if {$sinks != $registers} {
    lappend failures "[expr {$registers - $sinks}] of $registers register clock pins are clocked by neither clock"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_skew: $failure"
    }
    exit 1
}
puts "check_skew: pass"
