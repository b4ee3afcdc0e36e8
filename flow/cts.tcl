# Clock trees: clk_line from its port at the notch's inner corner, with clk_h and clk_q
# behind their clock gates balanced against it, and clk_ring alone. Then the port
# budgets follow the tree, and setup and hold are repaired at both corners.

# tree cells
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -apply_ndr half
save_stage 4_1_tree

# port delays count from the mean register clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts.skew.rpt
report_timing_summary cts_before_repair

# sync_in capture
# The divider and phase registers take sync_in, whose minimum delay is 0 at the clk_line
# pin, at the end of the full tree, about 300 ps later. Their data inputs get delay cells
# one at a time until hold is met. Repair alone would take that delay from the path that
# the clock gates' enables share with them, which has no setup slack to give.
set sync_pins [get_pins -hierarchical {u_clock_reset.divider_count*/D u_clock_reset.divider_reference*/D
    u_clock_reset.line_phase*/D u_clock_reset.phase_slip*/D}]
foreach pin $sync_pins {
    set added 0
    while {[get_property $pin slack_min] < $hold_margin && $added < 40} {
        insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $pin] \
            -buffer_name sync_pad -net_name sync_pad
        estimate_parasitics -placement
        incr added
    }
    puts "sync_in capture [get_full_name $pin]: $added delay cells,\
        hold slack [format %.1f [get_property $pin slack_min]] ps"
}

# reset inputs in shift mode
# In shift mode the tester's rst_line_n, with a minimum delay of 0 at the mean clock
# arrival, reaches the first stages of the reset synchronizers, which sit at the late end
# of the tree; removal there missed by 49 ps at SS and 39 ps at FF. The flow times only the
# functional mode, where these inputs are not checked for hold, so each first stage's reset
# pin gets a fixed chain of delay cells. Repair sees no use for them in the functional
# mode, so they are kept from it.
set reset_pads {}
foreach pin [get_pins -hierarchical {u_clock_reset.u_line_reset.stage1*/RESETN
        u_clock_reset.u_h_reset.stage1*/RESETN u_clock_reset.u_q_reset.stage1*/RESETN}] {
    for {set added 0} {$added < $reset_pad_count} {incr added} {
        lappend reset_pads [insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $pin] \
            -buffer_name reset_pad -net_name reset_pad]
    }
}
set_dont_touch $reset_pads
puts "reset pads: [llength $reset_pads] delay cells"
estimate_parasitics -placement

# repair at both corners; the fast corner brings the hold misses
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage 4_cts

estimate_parasitics -placement
report_timing_summary cts
