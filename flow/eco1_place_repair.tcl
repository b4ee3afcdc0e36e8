# Functional ECO, second setup repair on the placement, in a session of its own: only the
# patch's cells (named after the ECO) may be sized, buffered, rebuilt or moved; release 1.0's
# cells and the buffers of the first repair stay as they are. On the build of 25 Dec the
# first repair (flow/eco1_place.tcl) stopped at -15.8 ps; this step, run on its database,
# reached +3.5 ps against a 20 ps margin, where a second repair in the same session
# changed nothing. The nets that this step rewires lose their wires; they join the list
# for the routing step.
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
read_db $build/3_2_eco_placed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# margin of this repair: on the first builds the ECO's worst path read 14 ps later once
# routed and extracted than on the placement's estimate (-16.2 against -30.7 ps)
set eco_place_margin 20

set prefix "$::env(ECO)_"
set kept {}
set untouched {}
set positions [dict create]
foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched $inst
    }
    dict set positions $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}
estimate_parasitics -placement
puts "eco place repair: [llength $kept] cells locked; before, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
source $::env(ECO_LAYOUT)
eco_placed_repair $eco_place_margin
puts "eco place repair: after, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
detailed_placement
foreach inst $untouched {
    $inst setDoNotTouch 0
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

# nothing outside the patch may have changed
set changed 0
dict for {inst position} $positions {
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $position} {
        incr changed
    }
}
if {$changed} {
    error "eco place repair: $changed cells outside the patch moved or changed size"
}

# nets to route: the first step's that still exist, and every net left without wires
set nets [dict create]
set file [open $build/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] ne "NULL"} {
        dict set nets $name 1
    }
}
close $file
set before [dict size $nets]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] 1
    }
}
puts "eco place repair: [llength [$block getInsts]] instances; [dict size $nets] nets to route again ([expr {[dict size $nets] - $before}] added by this step)"
set file [open $build/eco_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

write_db $build/3_3_placed.odb
write_def $build/3_3_placed.def
puts "saved 3_3_placed"
