# Standard-cell utilization over the L's core in a DEF (UTILIZATION_DEF), against
# UTILIZATION_LIMIT percent
if {![info exists ::env(UTILIZATION_LIMIT)] || ![string is double -strict $::env(UTILIZATION_LIMIT)]} {
    puts "FAULT utilization: UTILIZATION_LIMIT (percent) is not set"
    exit 1
}
set limit $::env(UTILIZATION_LIMIT)

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(UTILIZATION_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Area of the union of rectangles {x1 y1 x2 y2} that lies inside the union of others, by
# cutting the plane at every edge of both sets.
proc covered_area {rectangles within} {
    set xs {}
    set ys {}
    foreach box [concat $rectangles $within] {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set x [expr {($left + $right) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top [lindex $ys [expr {$j + 1}]]
            set y [expr {($bottom + $top) / 2}]
            set inside_first 0
            foreach box $rectangles {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set inside_first 1
                    break
                }
            }
            if {!$inside_first} continue
            foreach box $within {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

# the L's core: the outline without its northeast quarter, inset by the core margin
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
if {[llength $corners] != 6 || $notch_x == $die_width || $notch_y == $die_height} {
    puts "FAULT utilization: the outline is not an L ($corners)"
    exit 1
}
set core [list \
    [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}]] \
    [list $core_margin [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}]]]
set core_area [covered_area $core $core]

# Standard cells count with their outlines, taps included since they hold row sites. Fill
# and decap only take what is left, so they stay out. Each macro takes its outline and halo.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set keep_outs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set blocked_area [covered_area $keep_outs $core]
set available [expr {$core_area - $blocked_area}]

# The placement rows cover the same ground, cut at each halo, so they check the geometry.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set utilization [expr {100.0 * $cell_area / $available}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "L core %.1f um2, macros with halos %.1f um2, available %.1f um2 (rows %.1f um2)" \
    $core_area $blocked_area $available $row_area]
puts [format "%d standard cells, %.1f um2; %d macros, %.1f um2" $cell_count $cell_area [llength $keep_outs] $macro_area]
puts [format "FIGURE utilization_percent %.2f" $utilization]
puts [format "FIGURE utilization_with_macros_percent %.2f" $with_macros]
if {abs($row_area - $available) > 0.01 * $available} {
    puts [format "FAULT utilization: rows cover %.1f um2 where the outline leaves %.1f um2" $row_area $available]
    exit 1
}
if {$utilization > $limit} {
    puts [format "FAULT utilization: %.2f%% over the limit of %s%%" $utilization $limit]
    exit 1
}
puts [format "utilization: %.2f%% within %s%%" $utilization $limit]
exit 0
