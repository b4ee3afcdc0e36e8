# Holds a placed DEF and the flow's settings to the floorplan and scan targets: the L and
# its utilization, keep-outs, pin sides and layers, macro orientation, routing layers and
# scan chains. Run by OpenROAD with CHECK_DEF set; exits 1 on the first report of faults.
source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
set checked 0

proc fault {text} {
    global faults
    lappend faults $text
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# the L: six corners, the northeast quarter open
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [um [$point getX]] [um [$point getY]]]
}
set corners [lsort -unique $corners]
set notch_x $die_width
set notch_y $die_height
foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $x < $die_width} { set notch_x $x }
    if {$y > 0 && $y < $die_height} { set notch_y $y }
}
if {[llength $corners] != 6 || abs($notch_x - $die_width / 2) > $core_margin + 0.6 || abs($notch_y - $die_height / 2) > $core_margin + 0.6} {
    fault "outline: not an L without its northeast quarter ($corners)"
}
set notch [list $notch_x $notch_y $die_width $die_height]
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
incr checked

# utilization over the L's core, taps and fill aside
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $notch]} {
        fault "notch: instance [$inst getName] lies in it"
    }
}
set core_l_area [expr {$l_area - 2 * $core_margin * ($die_width + $die_height) + 2 * $core_margin * $core_margin}]
set used [expr {$cell_area / $core_l_area}]
puts [format "utilization over the L: %.1f%% (%.0f of %.0f um2)" [expr {100 * $used}] $cell_area $core_l_area]
if {$used < $utilization - 0.02 || $used > 0.80} {
    fault [format "utilization: %.1f%% over the L, against a start of %.0f%% and at most 80%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}
incr checked

# rows, grid and obstructions
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $notch]} {
        fault "notch: row [$row getName] reaches into it"
    }
}
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict set grid_layers $layer 1
            if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $notch]} {
                fault "notch: [$net getName] has a $layer shape in it"
                break
            }
        }
    }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $grid_layers $layer]} {
        fault "grid: no supply shapes on $layer"
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $notch]} {
        dict set blocked [[$box getTechLayer] getName] 1
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]]} {
        fault "notch: no routing obstruction on [$layer getName]"
    }
}
incr checked

# keep-outs round the macros: no cell within the halo, a soft blockage in the delay channel
foreach macro $macros {
    set box [$macro getBBox]
    set halo [list [expr {[um [$box xMin]] - $macro_halo + 0.01}] [expr {[um [$box yMin]] - $macro_halo + 0.01}] \
        [expr {[um [$box xMax]] + $macro_halo - 0.01}] [expr {[um [$box yMax]] + $macro_halo - 0.01}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[overlaps [list [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]] $halo]} {
            fault "keep-out: [$inst getName] within $macro_halo um of [$macro getName]"
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft == 0} {
    fault "keep-out: no soft blockage over the delay channel"
}
incr checked

# macros: deskew in two columns of eight facing east, delay unrotated round a shared channel
set columns {}
set rams {}
foreach macro $macros {
    set name [[$macro getMaster] getName]
    set orient [$macro getOrient]
    set status [$macro getPlacementStatus]
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
        fault "macro: [$macro getName] is $status, not fixed"
    }
    if {$name eq "fakeregfile_32x46"} {
        if {$orient ne "MY"} {
            fault "macro: [$macro getName] is $orient; deskew macros are MY, pins east"
        }
        dict lappend columns [um [[$macro getBBox] xMin]] [$macro getName]
    } elseif {$name eq "fakeram7_64x256"} {
        if {$orient ni {R0 MY}} {
            fault "macro: [$macro getName] is $orient; delay macros stay R0 or MY"
        }
        set box [$macro getBBox]
        lappend rams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient [$macro getName]]
    }
}
if {[dict size $columns] != 2 || [lsort -unique [lmap {x names} $columns { llength $names }]] ne "8"} {
    fault "macro: deskew macros are not two columns of eight ([dict keys $columns])"
}
set mirrored {}
set upright {}
foreach ram $rams {
    if {[lindex $ram 4] eq "MY"} { lappend mirrored $ram } else { lappend upright $ram }
}
if {[llength $mirrored] != 2 || [llength $upright] != 1} {
    fault "macro: delay macros are not two MY and one R0: $rams"
} else {
    lassign [lsort -real -index 1 $mirrored] lower upper
    set channel [expr {[lindex $upright 0 0] - [lindex $lower 2]}]
    if {[lindex $lower 0] != [lindex $upper 0] || [lindex $upper 1] < [lindex $lower 3] || $channel <= 0} {
        fault "macro: delay macros do not face one channel with the third stacked: $rams"
    } else {
        puts [format "delay channel: %.2f um" $channel]
    }
}
incr checked

# pins: sides, layers, PMA lanes in their stripes in bit order
set sides {}
set last_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "pins: $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[inside $x $y $notch]} {
        fault "pins: $name lies in the notch"
    }
    if {$x < 0.5} { set side west } elseif {$x > $die_width - 0.5} { set side east } \
        elseif {$y < 0.5} { set side south } elseif {$y > $die_height - 0.5} { set side north } else { set side notch }
    if {[regexp {^(M8|M9|Pad)$} $layer]} {
        fault "pins: $name on $layer, above the signal layers"
    }
    if {[regexp {^pma_(rx|tx)_data\[(\d+)\]$} $name -> direction bit]} {
        set want [expr {$direction eq "rx" ? "west" : "east"}]
        set layers [expr {$direction eq "rx" ? [list $rx_layer] : $tx_layers}]
        if {$side ne $want || $layer ni $layers || ($direction eq "tx" && $y > $notch_y)} {
            fault "pins: $name on $side $layer at $y"
        }
        dict lappend sides $direction.$layer $name
        set lane [expr {$bit / 280}]
        set height [expr {($direction eq "rx" ? $die_height : $notch_y) - 2 * $core_margin}]
        set stripe [expr {int(($y - $core_margin) / ($height / 4))}]
        if {$stripe != $lane} {
            fault "pins: $name of PMA lane $lane lies in stripe $stripe"
        }
        dict set last_y $direction $bit $y
    } elseif {$name in {clk_line sync_in rst_line_n}} {
        if {abs($x - $notch_x) + abs($y - $notch_y) > 6.0} {
            fault "pins: $name is not at the notch's inner corner ($x, $y)"
        }
    } elseif {[regexp {^(ring_|clk_ring|rst_ring_n|test_mode|scan_)} $name]} {
        if {$side ne "south" || $layer ne $south_layer} {
            fault "pins: $name on $side $layer, not south $south_layer"
        }
    } else {
        fault "pins: $name has no side in the plan"
    }
}
foreach direction {rx tx} {
    for {set bit 1} {$bit < 1120} {incr bit} {
        if {$bit % 280 && [dict get $last_y $direction $bit] <= [dict get $last_y $direction [expr {$bit - 1}]]} {
            fault "pins: pma_${direction}_data\[$bit\] is out of bit order"
            break
        }
    }
}
foreach layer $tx_layers {
    if {![dict exists $sides tx.$layer]} {
        fault "pins: no transmit pins on $layer"
    }
}
incr checked

# routing layers of the flow's settings, and wires if any
lassign [split $signal_layers -] low high
if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 7} {
    fault "routing: signals reach $high"
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # a placed database from an ECO keeps its routed wires: walk them by layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            fault "routing: [$net getName] has wire on [$layer getName]"
            break
        }
    }
}
incr checked

# scan: every flop but the divider and asynchronous stages is a scan flop, on a chain from
# scan_in[k] to scan_out[k] of at most the limit, not ending on a synchronizer's first stage
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match u_clock_reset.divider_* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    fault "scan: [llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
proc follow_buffers {net} {
    # the scan flop inputs on a net, through buffers and inverters that repair may have put in
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[follow_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
        }
    }
    return 0
}
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [follow_buffers $net]
        if {[llength $next] != 1} break
        set last [lindex $next 0]
        incr length
        if {$length > 100000} break
        set net [[$last findITerm QN] getNet]
    }
    if {$length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
        fault "scan: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    } elseif {$length > $scan_chain_limit} {
        fault "scan: chain $chain has $length flops, over $scan_chain_limit"
    } elseif {[string match *.stage1* [$last getName]]} {
        fault "scan: chain $chain ends on [$last getName]"
    } else {
        incr chains
    }
}
puts "scan: $chains of $scan_chains chains whole"
incr checked

if {[llength $faults]} {
    foreach text $faults {
        puts "FAULT $text"
    }
    puts "floorplan check: [llength $faults] faults in $checked groups"
    exit 1
}
puts "floorplan check: $checked groups passed"
exit 0
