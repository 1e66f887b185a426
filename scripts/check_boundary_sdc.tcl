source flow/load.tcl

foreach name {SDC NETLIST} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_boundary_sdc: no $name given"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(NETLIST)
link_design $design

# The make target fails on any warning or error in this log, since read_sdc only warns about
# a name that matches nothing.
read_sdc $::env(SDC)
if {![llength [all_clocks]]} {
    puts "check_boundary_sdc: $::env(SDC) defines no clock"
    exit 1
}
puts "check_boundary_sdc: $::env(SDC) read on $::env(NETLIST), clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
