source flow/detail_place.tcl

# The scan_en tree keeps its buffers. With the spares' loads on it, a buffer that setup repair
# removed after the tree was built left one of its nets with 68 enables, more than the 64 that the
# scan check allows.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr kept
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "scan_en tree: $kept buffers kept"
write_db $results/2_place.odb
