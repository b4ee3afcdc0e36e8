# Functional ECO: incremental global routing and detailed routing of the nets that the
# placement step left without wires (eco_nets.txt); all other wires stay.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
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
read_db $build/3_3_placed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set eco_route_calls 6
set block [ord::get_db_block]
set nets {}
set file [open $build/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    lappend nets $net
}
close $file

# Setting each pin's cell at its place again within the incremental session marks the
# nets as edited, so that the global router routes them again.
set_global_routing_layer_adjustment M2 $route_adjust_low
set_global_routing_layer_adjustment M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high
global_route -start_incremental -allow_congestion
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/5_1_congestion_eco.rpt

# A large patch can need more than one call's iterations; each further call goes on from
# the wires that the last one left.
proc route_violations {file} {
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

for {set call 1} {$call <= $eco_route_calls} {incr call} {
    detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [route_violations $build/5_2_route_drc.rpt]
    puts "eco route: call $call left $violations router DRC violations"
    if {$violations == 0} {
        break
    }
}
set unrouted 0
foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco route: [llength $nets] nets routed again, $unrouted without wires"

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
puts "saved 5_2_route"
