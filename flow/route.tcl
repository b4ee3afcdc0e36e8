# Routing: global routes on M2 to M7 with the grid's M8 and M9 kept out, repair on the
# global-route parasitics, then detailed routing.
set_propagated_clock [all_clocks]

# lower layers carry the cell pins and the grid's rails, so they give up more capacity
set_global_routing_layer_adjustment M2 $route_adjust_low
set_global_routing_layer_adjustment M3 $route_adjust_low
set_global_routing_layer_adjustment M4-M7 $route_adjust_high
global_route -congestion_report_file $build/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary groute_before_repair

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/5_1_congestion_final.rpt
estimate_parasitics -global_routing
save_stage 5_1_grt
report_timing_summary groute

# detailed routing
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
    -droute_end_iter $route_iterations -verbose 1
save_stage 5_2_route
