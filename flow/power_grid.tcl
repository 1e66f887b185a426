# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 straps stop at the image bus band, whose horizontal tracks carry the bus from the west
# pins to the east pins. The rails in the band are fed from the M5 straps alone.
set strap_pitch 5.4
set strap_offset 0.5
set pair_height [expr {0.288 + 0.096 + 0.288}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set straps_below [expr {int(($band_bottom - $core_bottom - $strap_offset - $pair_height) / $strap_pitch) + 1}]
set offset_above [expr {$strap_offset + $strap_pitch * ceil(($band_top - $core_bottom - $strap_offset + 0.2) / $strap_pitch)}]
set straps_above [expr {int(($core_top - $core_bottom - $offset_above - $pair_height) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $straps_below
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset $offset_above -number_of_straps $straps_above

# M7 is a signal layer, so it carries straps only at the pitch of the M9 straps, as landings
# for the vias up to M8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules of V6, V7 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
# VDD and VSS run east-west on M4 across each SRAM, so M5 straps over the macro pick them up
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
