source flow/load.tcl

# The scan outputs carry the chains, which the RTL ties low, so the functional copy of a netlist
# leaves them out. Taps have no function and are left out too.
set netlist $::env(NETLIST)
if {[file extension $netlist] eq ".odb"} {
    read_db $netlist
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_verilog $netlist
    link_design $design
}

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(FUNCTIONAL)
