# Layout tool settings beyond OpenROAD's commands, sourced by flow/stage.tcl after the
# platform's wire values. Estimates then follow the kit's extraction rules, so repair
# before routing sees the clock latencies that extraction gives after it (at the first
# routed run, the tree estimated at 300 ps was 207 ps once extracted).
set_extraction_rules_file $platform/rcx_patterns.rules
