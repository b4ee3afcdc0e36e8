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
# Scan-enable nets that sign-off read over the slew limit once the ECO's router had routed
# them again among the new wires (rel-4: net2629, 64 SE pins over 344 um, 0.3253 ns against
# 0.32 ns in both modes at SS, where the layout tool reads 0.27 ns, since it carries no
# slew through a net held constant by case analysis). Each gets a buffer of the ECO that
# drives the half of its loads farthest from the driver, placed at their centre; both nets
# lose their wires and are routed again.
set eco_split_nets {net2629}
set eco_split_master BUFx12f_ASAP7_75t_SL
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set split 0
foreach name $eco_split_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco place repair: no net $name to split"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list $iterm [lrange [$iterm getAvgXY] 1 2]]
        }
    }
    if {$driver eq "" || [llength $loads] < 4} {
        error "eco place repair: $name has no driver or fewer than 4 loads"
    }
    set origin [lrange [$driver getAvgXY] 1 2]
    set loads [lsort -integer -index 2 [lmap load $loads { list {*}$load [manhattan $origin [lindex $load 1]] }]]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $far {
        incr x [lindex $load 1 0]
        incr y [lindex $load 1 1]
    }
    incr split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_split_master] "${prefix}split$split"]
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${prefix}split${split}_net"]
    foreach load $far {
        set iterm [lindex $load 0]
        set load_inst [$iterm getInst]
        set load_kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $load_inst setDoNotTouch $load_kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco place repair: $name split, [llength $far] of [llength $loads] loads on [$buffer getName]"
}

estimate_parasitics -placement
puts "eco place repair: [llength $kept] cells locked; before, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# release cells on the late paths take the SLVT flavour (flow/eco_vt.tcl), at most as many
# as the change's goal of resized cells allows with room to spare
set eco_vt_limit 1000
source $flow_dir/eco_vt.tcl
foreach inst [eco_vt_swap $eco_place_margin $eco_vt_limit 3 $prefix $build/eco_vt.rpt] {
    dict set positions $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}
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
