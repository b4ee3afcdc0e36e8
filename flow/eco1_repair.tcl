# Functional ECO: routed timing repair at SS and FF in one mode (ECO_MODE, with its SDC in
# SDC_FILE), by the layout tool's routed repair (ECO_LAYOUT). The functional mode
# runs first, from the routed ECO, and the shift mode then repairs what the functional
# repair left or broke.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners ss ff
foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [corner_libs FF] $macro_libs] {
    read_liberty -corner ff $lib
}
read_db $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

proc report_slack {name} {
    puts "$name: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Release 1.0's cells keep their places, masters and wires, clock nets included: they are
# locked and dont_touch, so that the repair sizes, buffers and moves only the ECO's own
# cells. With them free, the routed repair of the first builds moved 363 release cells
# and two clock leaf buffers by a site, which the frozen placement forbids.
set block [ord::get_db_block]
set release_cells [dict create]
set def [open [file rootname $::env(RELEASE_DB)].def]
set inside 0
while {[gets $def line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s} $line -> name master]} {
        dict set release_cells [string map {\\ {}} $name] $master
    }
}
close $def
set release_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [string map {\\ {}} [$inst getName]]]} {
        lappend release_insts $inst
    }
}
set kept_cells {}
set untouched {}
foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept_cells $inst
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
puts "eco $mode: [llength $release_insts] release cells, [llength $kept_cells] locked, [llength $untouched] dont_touch, [llength $kept_nets] clock nets kept"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_slack "eco $mode before"

# Each mode's repair writes the DRC report when it routes. Without a routing round the
# report before it stands: the route step's for the first mode, the first mode's after it.
if {$mode eq "func"} {
    file delete -force $build/5_3_eco_drc.rpt
}
source $::env(ECO_LAYOUT)
eco_routed_repair $setup_margin $hold_margin $build
foreach inst $untouched {
    $inst setDoNotTouch 0
}
foreach inst $kept_cells {
    $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
if {![file exists $build/5_3_eco_drc.rpt]} {
    file copy $build/5_2_route_drc.rpt $build/5_3_eco_drc.rpt
}
report_slack "eco $mode"

write_db $build/$::env(ECO_OUTPUT).odb
write_def $build/$::env(ECO_OUTPUT).def
puts "saved $::env(ECO_OUTPUT)"
