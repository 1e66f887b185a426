# Shift and capture are timed as a mode of their own, at every corner already loaded. Stages
# source this after setup repair, so that only hold and removal are repaired in it. The SDC
# bounds scan_en into the ring flops by the 941 ps crossing limit on top of its 5 ns input
# delay, a miss that no repair can mend.
set mode shift
source flow/read_constraints.tcl
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $libraries($corner)
}
