lassign $argv out_dir top parameters
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# slow corner, every threshold flavour; the SRAM views come last
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# cells
# Flops must have a scan twin, so DFFHQx4 and the falling-edge and latch cells are barred and
# registers map to DFFHQN, which the layout swaps to SDFH. The reset synchronizers keep
# DFFASRHQNx1 for their asynchronous clear and stay out of the chains.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# one unit alone, with its parameters, at the core clock
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $sources
create_clock -name clk -period 941 [get_ports clk]

synthesize
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
