# registers whose outputs reach an SRAM's inputs through logic, found by walking back from its
# data, address and enable pins
proc sram_feeders {macro} {
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    set registers {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[$driver findITerm CLK] ne "NULL"} {
                dict set registers [$driver getName] $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict values $registers
}

# rising clock arrival at an instance's clock pin, late or early, in ps
proc clock_arrival {inst pin bound} {
    set name [string map {\\ ""} [$inst getName]]/$pin
    set time [get_property [get_pins $name] arrival_${bound}_rise]
    if {$time eq "" || $time > 1e6} {
        return ""
    }
    return $time
}

# For each SRAM, the late and early arrival of its clock less the mean of those of the clk
# registers that feed it, in ps (registers of ring_clk reach the template store only across the
# qualified crossing), as {name registers late early lowest highest}, where the last two give
# the range of the registers' late arrivals.
proc macro_clock_offsets {} {
    set offsets {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set registers {}
        foreach register [sram_feeders $macro] {
            set clock_pin [get_pins [string map {\\ ""} [$register getName]]/CLK]
            if {"clk" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} {
                lappend registers $register
            }
        }
        if {![llength $registers]} {
            error "[$macro getName] has no registers at its inputs"
        }
        set late 0.0
        set early 0.0
        set lowest inf
        set highest -inf
        foreach register $registers {
            set register_late [clock_arrival $register CLK max]
            set register_early [clock_arrival $register CLK min]
            if {$register_late eq "" || $register_early eq ""} {
                error "[$register getName] has no clock arrival"
            }
            set late [expr {$late + $register_late}]
            set early [expr {$early + $register_early}]
            set lowest [expr {min($lowest, $register_late)}]
            set highest [expr {max($highest, $register_late)}]
        }
        set count [llength $registers]
        set macro_late [clock_arrival $macro clk max]
        set macro_early [clock_arrival $macro clk min]
        if {$macro_late eq "" || $macro_early eq ""} {
            error "[$macro getName]/clk has no clock arrival"
        }
        lappend offsets [list [string map {\\ ""} [$macro getName]] $count \
            [expr {$macro_late - $late / $count}] [expr {$macro_early - $early / $count}] \
            [expr {$lowest - $macro_late}] [expr {$highest - $macro_late}]]
    }
    return $offsets
}
