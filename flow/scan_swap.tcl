# scan flops
# The kit's scan_replace fails here, so each DFFHQN is rebuilt as its SDFH twin under the same
# name, on the same nets. SE goes to scan_en now; SI stays open until the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# Synthesis ties the test enable of the clock gates that it infers low, which would stop every
# gated register during shift. Those gates open on scan_en like the ones in the RTL.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq "NULL" || [$old getName] ne "scan_en"} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr retied
    }
}
puts "clock gates opened by scan_en: $retied"
