# Crossing report: worst setup and hold slack in each direction among clk_line, clk_h and clk_q
source [file dirname [info script]]/report_common.tcl
set corner_name [string tolower $corner]

set synchronous {clk_line clk_h clk_q}

# the crossings of the plan's timing table; other directions may carry control and scan paths
set planned {clk_q:clk_h clk_h:clk_line clk_line:clk_q}

foreach name $synchronous {
    if {[llength [get_clocks -quiet $name]] != 1} {
        error "crossing_report: clock $name is not defined by the constraints"
    }
}

# timing, and a tree on each clock
find_timing_paths -path_delay max -group_path_count 1
set sinks {}
foreach name $synchronous {
    dict set sinks $name [dict keys [dict get [walk_clock $name] sinks]]
    if {![llength [dict get $sinks $name]]} {
        error "crossing_report: $name reaches no register"
    }
}

# worst slack of each kind of path from the registers of one clock: {kind {slack start end}},
# and endpoint counts; a path to a port is of kind port, one to a scan input of kind scan
proc worst_paths {from to side} {
    global sinks
    set worst {}
    set ends {}
    foreach path_end [find_timing_paths -from [dict get $sinks $from] -to [get_clocks $to] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} {
            set kind port
        } elseif {[$pin port_name] eq "SI"} {
            # scan data input of the kit's scan flops
            set kind scan
        } else {
            set kind functional
        }
        dict set ends $kind [get_full_name $pin] 1
        set slack [ps [$path_end slack]]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            set start [[[$path_end path] start_path] pin]
            dict set worst $kind [list $slack [get_full_name $start] [get_full_name $pin]]
        }
    }
    set counts [dict map {kind pins} $ends { dict size $pins }]
    list $worst $counts
}

proc slack_text {worst kind} {
    if {![dict exists $worst $kind]} {
        return -
    }
    format %.1f [lindex [dict get $worst $kind] 0]
}

set rows {}
set paths {}
foreach from $synchronous {
    foreach to $synchronous {
        if {$from eq $to} continue
        set direction "$from -> $to"
        set label ${from}_to_${to}_${corner_name}
        set row [list $direction]
        set counts {}
        foreach side {max min} check {setup hold} {
            lassign [worst_paths $from $to $side] worst side_counts
            set counts [dict merge $counts $side_counts]

            # scan inputs are register endpoints too, and are timed in this mode
            set registers {}
            foreach kind {functional scan} {
                if {[dict exists $worst $kind] && (![llength $registers] || [lindex [dict get $worst $kind] 0] < [lindex $registers 0])} {
                    set registers [dict get $worst $kind]
                }
            }
            if {[llength $registers]} {
                lassign $registers slack start end
                figure ${check}_slack_${label}_ps $slack
                lappend paths [list "$direction $check" [format %.1f $slack] $start $end]
                if {$slack < 0} {
                    miss "$direction: $check slack [format %.1f $slack] ps at $end"
                }
            }
            if {[dict exists $worst functional]} {
                figure ${check}_slack_functional_${label}_ps [lindex [dict get $worst functional] 0]
            }
            lappend row [expr {[llength $registers] ? [format %.1f [lindex $registers 0]] : "-"}] [slack_text $worst functional]
        }
        foreach kind {functional scan port} {
            lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        }
        lappend rows $row

        # directions without paths
        set functional [dict exists $counts functional]
        set timed [expr {$functional || [dict exists $counts scan]}]
        if {"$from:$to" in $planned} {
            if {!$functional} {
                miss "$direction: no functional path, although the plan has this crossing"
            }
        } elseif {!$timed} {
            note "$direction: no path between registers, as the plan has no crossing in this direction"
        } elseif {!$functional} {
            note "$direction: scan chain paths only, as the plan has no functional crossing in this direction"
        } else {
            note "$direction: functional endpoints outside the plan's crossings: [dict get $counts functional]"
        }
    }
}

puts ""
puts "Crossings at $corner (ps; worst over register endpoints, then over functional data pins alone)"
print_table {direction setup setup_functional hold hold_functional functional_endpoints scan_endpoints port_endpoints} $rows
puts ""
puts "Worst paths"
print_table {direction slack startpoint endpoint} $paths
note "scan inputs are timed in this mode and counted; paths from and to ports are budgeted from the mean clock arrival and are not reported here"
puts ""
finish crossing_report
