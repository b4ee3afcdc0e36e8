# Timing ECO on the routed design: setup and hold repaired on extracted parasitics at SS
# and FF, the changed nets routed again and extracted, in rounds that are undone when
# they lose. The repair command is the layout tool's own (LAYOUT_ECO, from tools/).
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_timing_summary eco_before

file delete -force $build/5_3_eco_drc.rpt
source $::env(LAYOUT_ECO)

# Without a routing round the routed database's DRC report stands.
if {![file exists $build/5_3_eco_drc.rpt]} {
    file copy $build/5_2_route_drc.rpt $build/5_3_eco_drc.rpt
}
save_stage 5_3_eco
report_timing_summary eco
