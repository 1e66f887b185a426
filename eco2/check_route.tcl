# the router's rule check on the spliced layout, with every net as ordinary wiring again
source flow/load.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)
detailed_route -check_only -output_drc $::env(REPORT) -verbose 1
