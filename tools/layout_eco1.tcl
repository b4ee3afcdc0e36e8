# Functional ECO's routed repair with the layout tool's own options (eco/eco1.mk), sourced
# by flow/eco1_repair.tcl, which locks every release 1.0 cell and sets them and the clock
# nets dont_touch first, so that only the ECO's own cells are sized, buffered or moved.
#
# The tool weighs area against slack: in the ECO's first builds the routed repair stopped
# with setup missed by 14 to 20 ps, as further steps "gained less than they cost"
# (RSZ-9933). The ECO's cells are few, so area is cheap here: both procedures below set
# a higher price of period in area.

# Second setup repair of the placed ECO (flow/eco1_place_repair.tcl), in a session of its
# own with only the patch's cells free: high effort, which also works on every end within
# reach, aiming at the margin.
proc eco_placed_repair {setup_margin} {
    set_opt_config -area_per_period 20 -effort high -close_reachable 1
    repair_timing -setup -setup_margin $setup_margin
}

# Routed rounds as in layout_eco.tcl, six at most; -skip_cell_moves keeps the repair
# from moving cells along late paths. The database carries the high effort and the work on
# ends within reach that eco_placed_repair set (the tool stores them in the design).
proc eco_routed_repair {setup_margin hold_margin build} {
    set_opt_config -area_per_period 20
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 6 \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -repair_args [list -skip_cell_moves] -hold_args [list -skip_cell_moves] \
        -route_args [list -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $::route_iterations]
}
