source flow/settings.tcl

# Stages up to placement time the slow corner alone. Later stages set corners to {slow fast}
# before sourcing this file, so that hold is repaired at the fast corner. The SRAMs have one view,
# which serves both.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    # The kit has two SIMPLE_RVT_FF views; the sort takes the older one, which sign-off reads too.
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
            lappend libraries($corner) $library
        }
    }
    lappend libraries($corner) $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
    foreach library $libraries($corner) {
        read_liberty {*}$option $library
    }
}

# cells that layout may not choose: the platform's small cells, which crowd the pins, and
# flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL*}
