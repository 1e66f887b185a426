set corners {slow fast}
source flow/load.tcl
set results $::env(RESULTS)
read_db $::env(START).odb
set block [ord::get_db_block]
set db [ord::get_db]
source eco/procs.tcl

# cells of the released layout, for the leakage recovery of the cells that the ECO adds or resizes
set stream [open $results/0_released_cells.txt w]
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        puts $stream "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $stream

proc loads {net} {
    set found [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr found
        }
    }
    return $found
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# pin_net gives the net on an instance's pin, and makes one where the pin is open
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Disconnected nets are kept for the sweep of dead logic, and every net whose pins change is
# noted for the route stage.
set touched {}
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched [$old getName]
    }
    $iterm connect $net
}

set lines [patch_lines $::env(PATCH)]
set nets {}

# leaves
# A port's leaf is the net behind its input buffer, where it has one.
foreach line $lines {
    lassign $line kind name type source pin
    if {$kind ne "leaf"} {
        continue
    }
    switch $type {
        register {
            set net [pin_net [find_inst $source] QN]
        }
        macro {
            set net [pin_net [find_inst $source] $pin]
        }
        port {
            set net [[$block findBTerm $source] getNet]
            set inputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
            if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $inputs 0] getInst] findITerm Y] getNet]
            }
        }
        default {
            error "leaf of unknown kind: $line"
        }
    }
    dict set nets $name $net
}

proc net {name} {
    if {[dict exists $::nets $name]} {
        return [dict get $::nets $name]
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::nets $name $net
    return $net
}

# new cells
# Flops become the scan twins that the floorplan stage swaps in, and join the chains later. Their
# brackets are escaped as in the names that the database took from the netlist: unescaped, the
# extraction wrote nets and pins of the new flops that timing could not find.
set scan_enable [$block findNet scan_en]
set added {}
set gate_root {}
foreach line $lines {
    lassign $line kind name master
    switch $kind {
        cell {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        flop {
            if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
                error "new register $name is a $master, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] [string map {[ \\[ ] \\]} $name]]
            [$inst findITerm SE] connect $scan_enable
        }
        gate {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            [$inst findITerm SE] connect $scan_enable
            set clock [net ${name}_gclk]
            $clock setSigType CLOCK
            [$inst findITerm GCLK] connect $clock
            dict set gate_root $name [lindex $line 3]
        }
        default {
            continue
        }
    }
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    lappend added $inst
}

foreach line $lines {
    lassign $line kind name pin net_name
    if {$kind eq "connect"} {
        [[find_inst $name] findITerm $pin] connect [net $net_name]
    }
}

# clocks
# Each new flop is clocked like a register of its own clock gate, or from a leaf of its clock's
# tree. The placement stage moves it to the nearest such net once it has a place.
foreach line $lines {
    set rest [lassign $line kind name how]
    if {$kind ne "clock"} {
        continue
    }
    set pin [[find_inst $name] findITerm CLK]
    switch $how {
        root {
            $pin connect [lindex [leaf_nets [lindex $rest 0]] 0]
        }
        like {
            $pin connect [[[find_inst [lindex $rest 0]] findITerm CLK] getNet]
        }
        gate {
            $pin connect [net [lindex $rest 0]_gclk]
        }
    }
}
dict for {name root} $gate_root {
    [[find_inst $name] findITerm CLK] connect [lindex [leaf_nets $root] 0]
}

# points
# An output port takes the new cone at the input of its port buffer, or on the port itself.
set driven 0
foreach line $lines {
    set rest [lassign $line kind type]
    if {$kind ne "drive"} {
        continue
    }
    switch $type {
        register {
            lassign $rest name net_name
            reconnect [[find_inst $name] findITerm D] [net $net_name]
        }
        pin {
            lassign $rest name pin net_name
            reconnect [[find_inst $name] findITerm $pin] [net $net_name]
        }
        output {
            lassign $rest name net_name
            set port [$block findBTerm $name]
            set port_net [$port getNet]
            set source [driver $port_net]
            if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]
                    && [llength [$port_net getITerms]] == 1} {
                reconnect [[$source getInst] findITerm A] [net $net_name]
            } else {
                $port disconnect
                lappend touched [$port_net getName]
                $port connect [net $net_name]
            }
        }
    }
    incr driven
}

proc feeds_scan_alone {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            return 0
        }
    }
    return 1
}

set removed_registers 0
foreach line $lines {
    lassign $line kind name
    if {$kind eq "remove"} {
        set inst [find_inst $name]

        # the chain closes over a removed flop, through the hold buffers on its scan output
        set scan_in [[$inst findITerm SI] getNet]
        set output [[$inst findITerm QN] getNet]
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" || [feeds_scan_alone [$iterm getInst]]} {
                reconnect $iterm $scan_in
            }
        }
        foreach port [$output getBTerms] {
            $port disconnect
            $port connect $scan_in
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed_registers
    }
}

# dead logic
# Logic left without a load goes, net by net back from the points. Flops, macros, clock tree
# cells, clock gates, port buffers, taps and fill stay whatever their loads.
proc removable {inst} {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $cell]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || ([llength [$net getBTerms]] && [string match BUF* $cell])} {
            return 0
        }
    }
    return 1
}

set changed $touched
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend changed [[$iterm getNet] getName]
        }
    }
}

set swept {}
while {[llength $touched]} {
    set touched [lassign $touched name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net]} {
        continue
    }
    set source [driver $net]
    if {$source eq "NULL"} {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$source getInst]
    if {![removable $inst]} {
        continue
    }
    set outputs_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            lappend inputs [$other getName]
        }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach other $outputs {
        if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
            odb::dbNet_destroy $other
        }
    }
    lappend touched {*}$inputs
    lappend changed {*}$inputs
}

set flops [llength [lsearch -all -index 0 $lines flop]]
set gates [llength [lsearch -all -index 0 $lines gate]]
puts "patch: [expr {[llength $added] - $flops - $gates}] logic cells, $flops flops, $gates clock gates added;\
    $driven points driven; $removed_registers registers and [llength $swept] dead cells removed"
set stream [open $results/1_patch_removed.txt w]
puts $stream [join $swept \n]
close $stream
set stream [open $results/1_patch_nets.txt w]
puts $stream [join [lsort -unique $changed] \n]
close $stream

write_db $results/1_patch.odb
write_verilog $results/1_patch.v

# functional copy for the proof of the patch
# Scan is compared with scan_en held low, but the checker refuses an open SI pin, so the new flops
# shift their own output until the scan stage stitches them. The scan outputs and taps are left
# out as in the functional copies of the released flow.
foreach line $lines {
    lassign $line kind name
    if {$kind eq "flop"} {
        set inst [find_inst $name]
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
}
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $results/1_patch_functional.v
