proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# loads_through_buffers gives the pins and ports that a net reaches through buffers and inverters
proc loads_through_buffers {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
        foreach term [$net getBTerms] {
            lappend ports [$term getName]
        }
    }
    list $pins $ports
}

# port_path follows an input pin back through buffers and clock gates to its port, and gives the
# port, or an empty name where the trace ends in logic, and the cells on the way
proc port_path {iterm} {
    set net [$iterm getNet]
    set cells {}
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $cells]
        }
        set source [driver_of $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        lappend cells $cell
        set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            break
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list "" $cells]
}

proc clock_of {inst} {
    lindex [port_path [$inst findITerm CLK]] 0
}

# scan_chain walks a chain from its scan input net, from each flop's QN to the one scan input that
# it reaches through buffers, and stops where that is not exactly one or after limit flops. It
# gives the flops in shift order and the ports reached after the last one.
proc scan_chain {net limit} {
    set flops {}
    set ports {}
    while {$net ne "NULL"} {
        lassign [loads_through_buffers $net] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] != 1 || [llength $flops] > $limit} {
            break
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        set ports {}
    }
    list $flops $ports
}
