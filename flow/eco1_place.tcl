# Functional ECO: the new cones (eco_cones.tsv) go into a copy of the routed release
# database, dead gates are swept, and only the new cells are placed.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco place: no instance $name in the routed database"
    }
    return $inst
}

# net of a patch reference: a new net, a database pin's net or a port's net
proc reference_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
            }
        }
        pin {
            lassign $args name pin
            set iterm [[find_instance $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco place: $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::env(ECO)_[[$iterm getInst] getName]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        default {
            error "eco place: unknown reference $kind"
        }
    }
    return $net
}

# patch
set patch [open $build/eco_cones.tsv]
set new_cells {}
set touched_nets {}
set old_nets {}
set rewired 0
while {[gets $patch line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name pin net_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco place: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            set net [reference_net new $net_name]
            [$inst findITerm $pin] connect $net
            lappend new_cells $inst
            dict set touched_nets $net 1
        }
        connect {
            set name [lindex $fields 1]
            set pin [lindex $fields 2]
            set net [reference_net {*}[lrange $fields 3 end]]
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched_nets $net 1
        }
        rewire {
            set iterm [[find_instance [lindex $fields 1]] findITerm [lindex $fields 2]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set old_nets $old 1
                dict set touched_nets $old 1
            }
            set net [reference_net {*}[lrange $fields 3 end]]
            $iterm connect $net
            dict set touched_nets $net 1
            incr rewired
        }
    }
}
close $patch
puts "eco place: [llength $new_cells] cells from the patch, $rewired data pins rewired"

# Dead gates: cells whose outputs drive nothing, swept from the old data nets inward.
# Flops, clock gates, macros, clock cells, taps, dont_touch cells and port drivers stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    return 0
                }
            }
        }
    }
    return 1
}

set removed {}
set destroyed [dict create]
set work [dict keys $old_nets]
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $destroyed $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1 && $driver ne "NULL" && [sweepable $driver]} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend work $input
                dict set touched_nets $input 1
            }
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        dict unset touched_nets $net
        dict set destroyed $net 1
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $net
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
}
puts "eco place: [llength $removed] dead cells removed"

# new cells near their connections: the mean of their placed neighbours' positions,
# repeated so that cells in a chain of new cells settle between their ends
proc pin_position {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_spread_cells 200
set eco_padding 1
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    set position [pin_position $other]
                    if {[llength $position]} {
                        lappend xs [lindex $position 0]
                        lappend ys [lindex $position 1]
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco place: [$inst getName] has no placed neighbour"
    }
}

# legal sites for the new cells alone: fillers out, every other cell locked meanwhile
remove_fillers
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}
set locked {}
set positions [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set positions $inst [$inst getLocation]
    }
}
# A large patch piled at its connections would overflow the routes there: the placer
# spreads the new cells from their seeds, with the rest fixed, before legalization, and
# each new cell keeps free sites beside it for the router, which the old rows around it
# have no room left for.
if {[llength $new_cells] > $eco_spread_cells} {
    set_placement_padding -instances [get_cells $::env(ECO)_cell*] -left $eco_padding -right $eco_padding
    global_placement -incremental -routability_driven -density $place_density
}
detailed_placement

# The new logic comes from a synthesis that saw no layout, so its setup is repaired on
# placement estimates, with every other cell kept as it is. Repair's own buffers are then
# legalized like the new cells.
set touched_names [lmap net [dict keys $touched_nets] { $net getName }]
estimate_parasitics -placement
set kept_cells {}
foreach inst $locked {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
puts "eco place: before repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
repair_timing -setup -setup_margin $setup_margin
puts "eco place: after repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
detailed_placement
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_cells $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
dict for {inst position} $positions {
    if {[$inst getLocation] ne $position} {
        incr moved
    }
}
puts "eco place: $moved unchanged cells moved"

# nets whose pins changed or moved lose their wires, to be routed again
set report [open $build/eco_place.rpt w]
puts $report "# cells_added [llength $new_cells]"
puts $report "# cells_removed [llength $removed]"
puts $report "# cells_moved $moved"
puts $report "# data_pins_rewired $rewired"
foreach inst $new_cells {
    puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation]"
}
foreach entry $removed {
    puts $report "removed\t[join $entry \t]"
}
set unrouted {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets $net 1
        }
    }
}
set touched_nets [dict create]
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched_nets $net 1
    }
}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched_nets $net 1
    }
}
foreach net [dict keys $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend unrouted [$net getName]
}
foreach name [lsort $unrouted] {
    puts $report "reroute\t$name"
}
close $report
puts "eco place: [llength $unrouted] nets to route again"

set file [open $build/eco_nets.txt w]
puts $file [join [lsort $unrouted] \n]
close $file

write_db $build/3_2_eco_placed.odb
puts "saved 3_2_eco_placed"
