source flow/load.tcl
read_db $::env(START).odb
set block [ord::get_db_block]
set results $::env(RESULTS)

# A spare flop keeps its QN net, which runs on to the next scan input, so the patch's net of that
# name is the flop's own net.
set touched {}
set created 0

proc patch_net {name} {
    global block nets created
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set net [$block findNet eco3_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco3_$name]
        incr created
    }
    dict set nets $name $net
    return $net
}

proc rewire {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

set nets {}
set stream [open $::env(SPARES)]
set lines [split [read $stream] \n]
close $stream

# flops first, so that the nets on their QN are known to the gates
foreach line $lines {
    if {[lindex $line 0] ne "flop"} {
        continue
    }
    set inst [$block findInst [lindex $line 1]]
    $inst setDoNotTouch 0
    foreach connection [lrange $line 2 end] {
        lassign [split $connection =] pin name
        set iterm [$inst findITerm $pin]
        if {$pin eq "QN"} {
            dict set nets $name [$iterm getNet]
            lappend touched [$iterm getNet]
        } else {
            rewire $iterm [patch_net $name]
        }
    }
}

foreach line $lines {
    switch [lindex $line 0] {
        gate {
            set inst [$block findInst [lindex $line 1]]
            $inst setDoNotTouch 0
            foreach connection [lrange $line 2 end] {
                lassign [split $connection =] pin name
                set net [$block findNet $name]
                if {[dict exists $nets $name] || $net eq "NULL"} {
                    set net [patch_net $name]
                }
                rewire [$inst findITerm $pin] $net
            }
        }
        move {
            regexp {^(.*)/([^/]+)$} [lindex $line 1] -> instance pin
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                error "patch: no instance $instance"
            }
            set name [lindex $line 2]
            set net [$block findNet $name]
            if {[dict exists $nets $name] || $net eq "NULL"} {
                set net [patch_net $name]
            }
            rewire [$inst findITerm $pin] $net
        }
    }
}

# Every net whose pins changed is routed again; nets left without a pin are removed.
set names {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend names [$net getName]
}
set stream [open $results/1_patch_nets.txt w]
puts $stream [join [lsort -unique $names] \n]
close $stream
puts "patch: $created new nets, [llength [lsort -unique $names]] nets to route"

write_db $results/1_patch.odb
write_def $results/1_patch.def
write_verilog $results/1_patch.v
