# Placement: timing-driven global placement, scan chains by location, repair of slew,
# capacitance and fan-out, then legal placement. Each step leaves a database and a DEF.
source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at each port; the test controls are under case analysis, which buffer_ports
# passes over
buffer_ports
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage 3_1_global

# chains follow the placement, so each one shifts through one area
stitch_scan_chains location
buffer_scan_ports BUFx2_ASAP7_75t_L
estimate_parasitics -placement
# The test controls are constant under case analysis in both modes, so repair would pass
# over their nets (28,531 scan-enable pins) and nothing would hold their slew: scan_en
# reached 0.341 ns at SS against the 0.32 ns limit (whole-3). Their trees are built with
# the case lifted and a slew margin, then the case stands again for the rest.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $test_slew_margin -cap_margin $test_slew_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_test_controls.rpt
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_design

# Setup repair on the placement estimate, so that the tree starts from a placement near
# timing; the encoders' parity networks missed by 100 ps here without it.
repair_timing -setup -setup_margin $setup_margin
save_stage 3_2_repaired

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_3_placed

# timing at placement: SS, 5% OCV and the uncertainties of the constraints, ideal clocks
estimate_parasitics -placement
report_timing_summary place
