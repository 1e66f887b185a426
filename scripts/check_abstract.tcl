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

# outline
set die [$block getDieArea]
if {$master eq "NULL"} {
    error "the abstract has no macro $design"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "outline [$master getWidth] x [$master getHeight] against a die of [$die dx] x [$die dy]"
}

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
