# Functional ECO: routed timing repair at SS and FF in one mode (ECO_MODE, with its SDC in
# SDC_FILE), by the release ECO stage's repair command (LAYOUT_ECO). The functional mode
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_slack "eco $mode before"

# Each mode's repair writes the DRC report when it routes. Without a routing round the
# report before it stands: the route step's for the first mode, the first mode's after it.
if {$mode eq "func"} {
    file delete -force $build/5_3_eco_drc.rpt
}
source $::env(LAYOUT_ECO)
if {![file exists $build/5_3_eco_drc.rpt]} {
    file copy $build/5_2_route_drc.rpt $build/5_3_eco_drc.rpt
}
report_slack "eco $mode"

write_db $build/$::env(ECO_OUTPUT).odb
write_def $build/$::env(ECO_OUTPUT).def
puts "saved $::env(ECO_OUTPUT)"
