source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)
read_lef $::env(LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc layer_boxes {boxes} {
    lsort [lmap box $boxes {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# side of the outline that a shape touches
proc edge {shape xmin ymin xmax ymax} {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 <= $xmin} {
        return west
    } elseif {$y1 >= $ymax} {
        return north
    } elseif {$x1 >= $xmax} {
        return east
    } elseif {$y0 <= $ymin} {
        return south
    }
    return none
}

# outline
set die [$block getDieArea]
if {$master eq "NULL"} {
    error "the abstract has no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
    fail "outline $width x $height against a die of [$die dx] x [$die dy]"
}

# The die is what the die-area goal of the specification's limits measures: those of the layout's
# own configuration (LIMITS), or of 1.0. Until a derivative's limits lock its outline, the plan's
# outline (DIE_AREA_GOAL) stands in.
set micron [$block getDbUnitsPerMicron]
set area [expr {double($width) * $height / $micron / $micron}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$design.limits.toml"}]
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {[regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> goal]} {
    set source "the die-area goal of $limits_file"
} elseif {[info exists ::env(DIE_AREA_GOAL)]} {
    set goal $::env(DIE_AREA_GOAL)
    set source "the plan's outline, since $limits_file gives no die-area goal"
} else {
    fail "$limits_file gives no die-area goal"
}
if {[info exists goal] && $area > $goal} {
    fail [format "outline of %.1f um2 over %s, %s um2" $area $source $goal]
} elseif {[info exists goal]} {
    puts [format "die area: %.1f um2 within %s, %s um2" $area $source $goal]
}
puts [format "outline: %.3f x %.3f um, %.1f um2" [expr {double($width) / $micron}] [expr {double($height) / $micron}] $area]

# pins, shape by shape
set names {}
foreach term [$block getBTerms] {
    set name [$term getName]
    lappend names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "$name is missing from the abstract"
        continue
    }
    foreach property {getIoType getSigType} {
        if {[$term $property] ne [$mterm $property]} {
            fail "$name is [$term $property] in the layout and [$mterm $property] in the abstract"
        }
    }
    set layout [layer_boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]]
    set abstract [layer_boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]]
    if {$layout ne $abstract} {
        fail "$name differs, [lindex $layout 0] in the layout against [lindex $abstract 0]"
    }

    # edge and layer of a signal pin
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set layout_edges [lsort -unique [lmap shape $layout { edge $shape [$die xMin] [$die yMin] [$die xMax] [$die yMax] }]]
    set abstract_edges [lsort -unique [lmap shape $abstract { edge $shape 0 0 $width $height }]]
    if {"none" in $layout_edges} {
        fail "$name does not reach the die edge in the layout"
    }
    if {"none" in $abstract_edges} {
        fail "$name does not reach the outline in the abstract"
    } elseif {$abstract_edges ne $layout_edges} {
        fail "$name is on the [join $abstract_edges {, }] edge in the abstract and on the [join $layout_edges {, }] edge in the layout"
    }
    set layout_layers [lsort -unique [lmap shape $layout { lindex $shape 0 }]]
    set abstract_layers [lsort -unique [lmap shape $abstract { lindex $shape 0 }]]
    if {$abstract_layers ne $layout_layers} {
        fail "$name is on [join $abstract_layers {, }] in the abstract and on [join $layout_layers {, }] in the layout"
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $names} {
        fail "[$mterm getName] is in the abstract only"
    }
}

# supplies on the top metal
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        continue
    }
    set shapes [layer_boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "M9"} {
        fail "$supply is on $layers, not on M9"
    }
    puts "$supply: [llength $shapes] straps on $layers"
}

foreach text $failures {
    puts $text
}
puts "check_abstract: [llength $names] pins, [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}
