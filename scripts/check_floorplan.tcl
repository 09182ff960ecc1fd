# Floorplan and scan check

# The database and the settings come from the environment, so that a wrong
# input can be given (CHECK_DB, CHECK_SETTINGS).
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/prach/3_place.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/scripts/settings.tcl"}]
source $settings_file
source flow/scripts/regions.tcl
puts "check_floorplan: $db_file against $settings_file"
read_db $db_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check_floorplan: $name FAIL"
        foreach problem [lrange $problems 0 9] {
            puts "    $problem"
        }
        if {[llength $problems] > 10} {
            puts "    and [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "check_floorplan: $name ok"
    }
}
proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}

# Outline
set problems {}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.0 || $aspect > 1.3} {
    lappend problems [format "die aspect %.3f is outside 1 to 1.3" $aspect]
}
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
    lappend problems "the database holds no starting utilization"
} elseif {abs([$start getValue] - $start_utilization) > 0.01} {
    lappend problems [format "starting utilization %.1f%% against %.1f%%" \
        [expr {100 * [$start getValue]}] [expr {100 * $start_utilization}]]
}
verdict outline $problems

# Macro array
# Eight macros in four pairs from west to east, pins facing a shared channel,
# top edges on the core's top edge and the last one on its east edge.
set problems {}
set ordered {}
foreach inst $macros {
    if {[regexp {u_buffer\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend ordered [list $index $inst]
    } else {
        lappend problems "[$inst getName] is not inside u_buffer\[N\]"
    }
}
set ordered [lsort -integer -index 0 $ordered]
if {[llength $ordered] != 8} {
    lappend problems "[llength $ordered] macros, expected 8"
}
set channel [expr {round($macro_channel * $dbu)}]
set grid [expr {round(0.048 * $dbu)}]
foreach entry $ordered {
    lassign $entry index inst
    set box [$inst getBBox]
    set name [$inst getName]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        lappend problems "$name is [$inst getOrient], expected $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], expected FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$core yMax] - [$box yMax] > $grid} {
        lappend problems "$name top edge is [microns [expr {[$core yMax] - [$box yMax]}]] um below the core's top edge"
    }
    if {$index % 2} {
        set partner [lindex $ordered [expr {$index - 1}] 1]
        set gap [expr {[$box xMin] - [[$partner getBBox] xMax]}]
        if {abs($gap - $channel) > 10} {
            lappend problems "channel beside $name is [microns $gap] um, expected $macro_channel"
        }
    }
    if {$index > 0 && [$box xMin] < [[[lindex $ordered [expr {$index - 1}] 1] getBBox] xMax]} {
        lappend problems "$name overlaps its western neighbour"
    }
}
if {[llength $ordered] && [[[lindex $ordered end 1] getBBox] xMax] != [$core xMax]} {
    lappend problems "the array does not end on the core's east edge"
}
verdict "macro array" $problems

# Keep-outs
# No row and no cell may come within the halo of a macro. Movable cells are
# held to it only once they are legalized, since global placement leaves
# them off the rows.
set problems {}
set legal 1
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
            set legal 0
            break
        }
    }
}
if {!$legal} {
    puts "check_floorplan: cells are not legalized yet, keep-outs hold rows and fixed cells only"
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepout} {
    lassign $keepout name xmin ymin xmax ymax
    return [expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}]
}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [$row getBBox] $keepout]} {
            lappend problems "row [$row getName] enters the keep-out of [lindex $keepout 0]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    if {!$legal && [$inst getPlacementStatus] eq "PLACED"} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} {
            lappend problems "[$inst getName] enters the keep-out of [lindex $keepout 0]"
        }
    }
}
verdict keep-outs $problems

# Pin sides
set problems {}
set sides {}
dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
        lappend sides $pattern $side
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$bterm getBBox]
    if {$expected eq ""} {
        lappend problems "$name has no side in the settings"
        continue
    }
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges left }
    if {[$box xMax] >= [$die xMax]} { lappend edges right }
    if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
    if {[$box yMax] >= [$die yMax]} { lappend edges top }
    if {$expected ni $edges} {
        lappend problems "$name is on '$edges', expected $expected"
    } elseif {$expected eq "right"} {
        set from_corner [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]
        if {$from_corner > round($clock_pin_span * $dbu)} {
            lappend problems "$name is [microns $from_corner] um from the north-east corner"
        }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
                lappend problems "$name has a pin on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict "pin sides" $problems

# Routing layers
set problems {}
lassign $signal_layers bottom_layer top_layer
if {[$block getMinRoutingLayer] != [[$tech findLayer $bottom_layer] getRoutingLevel]} {
    lappend problems "lowest routing layer is level [$block getMinRoutingLayer], expected $bottom_layer"
}
if {[$block getMaxRoutingLayer] != [[$tech findLayer $top_layer] getRoutingLevel]} {
    lappend problems "highest routing layer is level [$block getMaxRoutingLayer], expected $top_layer"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # Walk the wire with the decoder, since a dbWire has no list of
        # shapes. Its operations 0 to 5 and 8 (path, junction, short,
        # virtual wire, point, point with extension, rectangle) lie on the
        # decoder's current layer; 12 ends the wire.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 12} {
            if {$op in {0 1 2 3 4 5 8}} {
                set layer [$decoder getLayer]
                if {[$layer getRoutingLevel] > [$block getMaxRoutingLayer]} {
                    lappend problems "[$net getName] has wire on [$layer getName]"
                    break
                }
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        lappend problems "no $supply net"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne {M9}} {
        lappend problems "$supply pins on '[lsort -unique $pin_layers]', expected M9"
    }
}
verdict "routing layers" $problems

# Scan flops and ports
# Every flop is the scan flop (or a copy resized or swapped to another Vt
# by timing repair), its SE reaches scan_en through buffers only, and the
# chain ports exist.
set problems {}
set flops 0
set scan_flops 0
set scan_family [regsub {_[A-Z]+$} [regsub {x\d+_} $scan_master {x*_}] {_*}]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
        if {[string match $scan_family $master]} {
            incr scan_flops
        } else {
            lappend problems "[$inst getName] is $master"
            continue
        }
        set net [[$inst findITerm SE] getNet]
        for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 20} {incr depth} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                set net "NULL"
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $scan_enable} {
            lappend problems "[$inst getName] has SE off scan_en"
        }
    }
}
puts [format "check_floorplan: %d of %d flops are %s" $scan_flops $flops $scan_family]
if {$flops == 0} {
    lappend problems "the design has no flops"
}
foreach port {scan_en} {
    if {[$block findBTerm $port] eq "NULL"} {
        lappend problems "no port $port"
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        if {[$block findBTerm $port] eq "NULL"} {
            lappend problems "no port $port"
        }
    }
}
verdict scan $problems

# Utilization now, overall and by region
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "check_floorplan: utilization now %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]]
report_region_utilization

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
