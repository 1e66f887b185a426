# driver gives the output pin on a net, or NULL
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# patch_lines reads the patch description, one list of words a line
proc patch_lines {path} {
    set stream [open $path]
    set lines {}
    foreach line [split [read $stream] \n] {
        if {[string trim $line] ne ""} {
            lappend lines [split $line]
        }
    }
    close $stream
    return $lines
}

# leaf_nets gives the nets of a clock's ungated tree that reach register clock pins
proc leaf_nets {root} {
    set leaves {}
    set pending [list [[[ord::get_db_block] findBTerm $root] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $cell]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each stage records the nets whose pins it changed, so that the route stage takes their wires
# away.
proc note_touched {nets path} {
    set names {}
    foreach net $nets {
        if {![catch {$net getName} name]} {
            lappend names $name
        }
    }
    set stream [open $path w]
    puts $stream [join [lsort -unique $names] \n]
    close $stream
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock_root follows a clock pin back through clock gates, buffers and inverters to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
