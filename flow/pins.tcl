# Pins by interface: PMA receive on the west edge and transmit on the east edge below the
# notch, each PMA lane in its own stripe in bit order; ring and test on the south edge;
# the clock unit's ports at the notch's inner corner. No pin goes on the notch's far edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_order {}

proc track_position {layer_name position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    }
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    expr {($origin + $index * $step) / double($dbu)}
}

proc put_pin {name layer edge x y} {
    upvar pin_order pin_order
    if {$edge eq "west" || $edge eq "east"} {
        set y [track_position $layer $y]
    } else {
        set x [track_position $layer $x]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend pin_order [list $name $edge $layer [format %.3f $x] [format %.3f $y]]
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# PMA receive, west edge on M4
# Lane j is bits 280j to 280j+279 and takes the j-th quarter of the edge from the south.
set rx_ports [port_names pma_rx_data*]
set stripe [expr {($die_height - 2 * $core_margin) / 4}]
foreach name $rx_ports {
    regexp {\[(\d+)\]} $name -> bit
    set lane [expr {$bit / 280}]
    set offset [expr {$bit % 280}]
    set y [expr {$core_margin + $lane * $stripe + ($offset + 0.5) * $stripe / 280}]
    put_pin $name $rx_layer west 0 $y
}

# PMA transmit, east edge below the notch on M4 and M6
# 1,120 pins on half the height need two layers: even bits on M4, odd ones on M6.
set notch_y [expr {$core_notch_y + $core_margin}]
set tx_ports [port_names pma_tx_data*]
set stripe [expr {($notch_y - 2 * $core_margin) / 4}]
foreach name $tx_ports {
    regexp {\[(\d+)\]} $name -> bit
    set lane [expr {$bit / 280}]
    set offset [expr {$bit % 280}]
    set y [expr {$core_margin + $lane * $stripe + ($offset + 0.5) * $stripe / 280}]
    put_pin $name [lindex $tx_layers [expr {$bit % 2}]] east $die_width $y
}

# ring and test ports, south edge east of the delay macros
set south_ports [concat clk_ring rst_ring_n [port_names ring_in*] [port_names ring_id*] [port_names ring_out*] \
    test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set ram_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set ram_right [expr {max($ram_right, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set south_begin [expr {$ram_right + 4.0}]
set south_end [expr {$die_width - 4.0}]
set south_pitch [expr {($south_end - $south_begin) / [llength $south_ports]}]
if {$south_pitch < 0.192} {
    error "pins: [llength $south_ports] south pins do not fit between $south_begin and $south_end um"
}
set x $south_begin
foreach name $south_ports {
    put_pin $name $south_layer south $x 0
    set x [expr {$x + $south_pitch}]
}

# clock unit ports, at the notch's lower edge next to its inner corner
# The router takes the notch as an obstruction, and a pin that abuts it counts as a
# short, so these pins stop a little short of the edge.
set notch_x [expr {$core_notch_x + $core_margin}]
set x [expr {$notch_x + 1.0}]
foreach name {clk_line sync_in rst_line_n} {
    set x [track_position $clock_layer $x]
    set y [expr {$notch_y - $notch_pin_inset - 0.1}]
    place_pin -pin_name $name -layer $clock_layer -location [list $x $y] -pin_size {0.024 0.2}
    lappend pin_order [list $name notch $clock_layer [format %.3f $x] [format %.3f $notch_y]]
    set x [expr {$x + 0.96}]
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: ports left unplaced: $unplaced"
}

set order_file [open $::env(BUILD_DIR)/pin_order.tsv w]
puts $order_file "port\tedge\tlayer\tx_um\ty_um"
foreach entry $pin_order {
    puts $order_file [join $entry \t]
}
close $order_file
puts "pins: [llength $pin_order] placed, order in $::env(BUILD_DIR)/pin_order.tsv"
