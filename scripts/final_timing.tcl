# Final timing of the routed level in one mode (REPORT_MODE) at one corner, on the finish
# stage's extracted parasitics. One mode and corner a session, as sign-off times it: with both corners loaded the
# divided clocks take the slow corner's latency at the fast one too.
# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
# the mode names the figures; REPORT_SDC gives its constraints
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
source [file dirname [info script]]/report_common.tcl

set file [require_env REPORT_FILE]
set digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits $digits > $file
report_checks -path_delay max -group_path_count 5 -format end -digits $digits >> $file
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits $digits >> $file
report_checks -path_delay min -group_path_count 5 -format end -digits $digits >> $file
report_tns -digits $digits >> $file
report_worst_slack -max -digits $digits >> $file
report_worst_slack -min -digits $digits >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
figure final_setup_$tag $setup
figure final_hold_$tag $hold
puts "final timing $mode $corner: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
