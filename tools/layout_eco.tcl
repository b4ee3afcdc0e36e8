# Routed timing repair of the ECO stage (flow/eco.tcl): rounds of setup and hold repair on
# extracted parasitics, each routed and extracted again, bad rounds undone.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $route_iterations]
