source flow/settings.tcl

if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
    puts "check_macro_clocks: no DEF given"
    exit 1
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF TT}} {
    puts "check_macro_clocks: unknown corner $corner"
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
        puts "check_macro_clocks: SPEF $spef not found"
        exit 1
    }
    if {[catch {read_spef $spef} message]} {
        puts "check_macro_clocks: SPEF $spef not read: $message"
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
            puts "check_macro_clocks: unparsed line of the annotation report: $line"
            exit 1
        }
        if {[llength [get_property $driver clocks]]} {
            lappend bare $name
        }
    }
    if {$counts != 2 || $listed != $expected} {
        puts "check_macro_clocks: annotation report not understood, $listed drivers listed of $expected"
        exit 1
    }
    if {[llength $bare]} {
        puts "check_macro_clocks: SPEF $spef leaves [llength $bare] clock drivers without parasitics, such as [lindex $bare 0]"
        exit 1
    }
    set parasitics "parasitics read from $spef"
}

# the arrival queries below read the timing graph without updating it
sta::find_timing_cmd 1
source scripts/macro_clocks.tcl
set block [ord::get_db_block]

# A layout without a tree has ideal clocks, which put every SRAM at its registers.
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
    }
}
if {!$tree} {
    puts "check_macro_clocks: clk has no clock tree"
    exit 1
}

puts "check_macro_clocks: $corner corner, $parasitics"
if {[catch {macro_clock_offsets} offsets]} {
    puts "check_macro_clocks: $offsets"
    exit 1
}
if {[llength $offsets] != 5} {
    puts "check_macro_clocks: [llength $offsets] SRAMs found, not 5"
    exit 1
}
set failures 0
foreach offset $offsets {
    lassign $offset name count late early lowest highest
    puts [format "%-40s %4d registers  late %+6.1f ps  early %+6.1f ps  registers %+6.1f to %+6.1f ps" \
        $name $count $late $early $lowest $highest]
    if {abs($late) > $macro_clock_bound || abs($early) > $macro_clock_bound} {
        puts [format "check_macro_clocks: %s clock is %+.1f ps late and %+.1f ps early against its registers, over %d ps" \
            $name $late $early $macro_clock_bound]
        incr failures
    }
}
if {$failures} {
    puts "check_macro_clocks: $failures SRAM clocks out of bound"
    exit 1
}
puts "check_macro_clocks: pass, every SRAM clock within $macro_clock_bound ps of its registers at $corner"
