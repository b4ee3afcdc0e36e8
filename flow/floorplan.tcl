# L-shaped floorplan: a rectangle without its northeast quarter, where the clock unit sits.
# The data enter on the west edge, run through the deskew macros just inside the west
# strip, east along the bottom through the delay buffer, and leave on the east edge below
# the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# size from the synthesized area, with each flop counted as the scan flop that
# replaces it after the floorplan
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]
            && ![string match u_clock_reset.divider_* [$inst getName]]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set width [expr {double([$master getWidth]) / $dbu + 2 * $macro_halo}]
        set height [expr {double([$master getHeight]) / $dbu + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The L holds three quarters of its bounding rectangle. Its core is sized so that the
# standard cells, taps and end caps fill the starting utilization of what the macros and
# their halos leave.
set l_area [expr {$cell_area / ($utilization - $tap_share) + $macro_area}]
set core_width [expr {sqrt($l_area / 0.75 / $aspect_ratio)}]
set half_width [snap [expr {$core_width / 2}] [expr {10 * $site_width}]]
set half_height [snap [expr {$core_width * $aspect_ratio / 2}] $row_height]
set core_width [expr {2 * $half_width}]
set core_height [expr {2 * $half_height}]

# corners of the L, die and core
set m $core_margin
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set notch_x [expr {$half_width + 2 * $m}]
set notch_y [expr {$half_height + 2 * $m}]
set core_notch_x [expr {$half_width + $m}]
set core_notch_y [expr {$half_height + $m}]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x [expr {$die_height - $m}] $m [expr {$die_height - $m}]]

puts [format "floorplan: cells %.1f um2, macros with halos %.1f um2, L %.1f um2 at %.0f%%" \
    $cell_area $macro_area $l_area [expr {100 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform/openRoad/make_tracks.tcl

# macros, found by master
set deskew_macros {}
set delay_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_32x46"} {
        regexp {\[(\d+)} [$inst getName] -> lane
        lappend deskew_macros [list $lane [$inst getName]]
    } elseif {$master eq "fakeram7_64x256"} {
        lappend delay_macros [$inst getName]
    }
}
if {[llength $deskew_macros] != 16 || [llength $delay_macros] != 3} {
    error "floorplan: expected 16 deskew and 3 delay macros, found [llength $deskew_macros] and [llength $delay_macros]"
}
set deskew_macros [lmap entry [lsort -integer -index 0 $deskew_macros] { lindex $entry 1 }]
set delay_macros [lsort -dictionary $delay_macros]

# deskew macros in two columns of eight, mirrored so that their pins face east
# PCS lanes 4j to 4j+3 come from PMA lane j, so their four macros stand in that lane's
# stripe: lanes 4j and 4j+1 in the west column, 4j+2 and 4j+3 in the east one. A macro's
# lane is the first index in its instance name.
set regfile [[$block findInst [lindex $deskew_macros 0]] getMaster]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set west_strip [snap [expr {0.15 * $core_width}] $site_width]
set stripe_height [expr {$core_height / 4}]
set column_x [list [snap [expr {$m + $west_strip}] $site_width] \
    [snap [expr {$m + $west_strip + $regfile_width + $deskew_channel}] $site_width]]
for {set lane 0} {$lane < 16} {incr lane} {
    set pma_lane [expr {$lane / 4}]
    set column [expr {($lane % 4) / 2}]
    set tier [expr {$lane % 2}]
    set stripe_middle [expr {$m + ($pma_lane + 0.5) * $stripe_height}]
    set pitch [expr {ceil($regfile_height / $row_height) * $row_height}]
    set y [expr {[snap [expr {$stripe_middle - $pitch}] $row_height] + $tier * $pitch}]
    place_macro -macro_name [lindex $deskew_macros $lane] -location [list [lindex $column_x $column] $y] -orientation MY
}

# delay macros at the centre of the south band
# The first two face each other across a pin channel (MY and R0); the third stands on the
# first and opens onto the same channel. The band's centre moves east if the deskew columns
# would come within 10 um of the west macro.
set ram [[$block findInst [lindex $delay_macros 0]] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set deskew_east [expr {[lindex $column_x 1] + $regfile_width}]
set centre [expr {max($m + $half_width, $deskew_east + 10.0 + $ram_width + $delay_channel / 2)}]
set left_x [snap [expr {$centre - $delay_channel / 2 - $ram_width}] $site_width]
set right_x [snap [expr {$centre + $delay_channel / 2}] $site_width]
set stacked_y [expr {$m + ceil(($ram_height + 0.1) / $row_height) * $row_height}]
if {$stacked_y + $ram_height > $core_notch_y} {
    error "floorplan: the stacked delay macros do not fit below the notch"
}
place_macro -macro_name [lindex $delay_macros 0] -location [list $left_x $m] -orientation MY
place_macro -macro_name [lindex $delay_macros 1] -location [list $right_x $m] -orientation R0
place_macro -macro_name [lindex $delay_macros 2] -location [list $left_x $stacked_y] -orientation MY

# keep-outs
# The delay channel gets a soft blockage, so that global placement leaves it to the pins'
# wires and only repair buffers go there. The notch is closed to wires on every layer.
set channel_left [expr {$left_x + $ram_width + $macro_halo}]
set channel_right [expr {$right_x - $macro_halo}]
set channel_top [expr {$stacked_y + $ram_height}]
set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {round($m * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($channel_top * $dbu)}]]
$blockage setSoft

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
            [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
    }
}

# clock unit at the notch's inner corner
# The divider, clock gates and reset synchronizers are held to a small box at the corner,
# where the clock unit's pins arrive and every tree starts.
set clock_box 12.0
set region [odb::dbRegion_create $block clock_unit]
odb::dbBox_create $region [expr {round(($core_notch_x - $clock_box) * $dbu)}] \
    [expr {round(($core_notch_y - $clock_box) * $dbu)}] \
    [expr {round($core_notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}]
set group [odb::dbGroup_create $region clock_unit]
set clock_cells 0
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.* [$inst getName]]} {
        $group addInst $inst
        incr clock_cells
    }
}
puts "floorplan: $clock_cells clock unit cells at the inner corner"

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers
