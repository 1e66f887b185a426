source flow/load.tcl
read_db $results/2_3_resize.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
global_connect

# legal placement and a closed supply
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    error "supply pins left open: [lrange $open_supplies 0 9]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format end

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
