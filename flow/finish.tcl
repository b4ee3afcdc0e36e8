# Fill and the final database, then timing at SS and FF on extracted parasitics.
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final

# final timing on extracted parasitics, at SS and FF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_timing_summary final
