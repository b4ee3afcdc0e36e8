# Clock-tree report: insertion delay and skew by domain and at crossing registers, in one
# mode at one corner
source [file dirname [info script]]/report_common.tcl
set corner_name [string tolower $corner]

# the specification's limits (ps)
set synchronous {clk_line clk_h clk_q}
set domains [concat $synchronous clk_ring]
set insertion_limit {clk_line 380 clk_h 450 clk_q 450}
set skew_limit 60
set crossing_skew_limit 60

# the clock that reaches each domain in this mode
# In shift mode the divided-clock gates pass every clk_line pulse, so clk_h and clk_q are
# branches of clk_line behind those gates, and each branch is held to its domain's limits.
# The gates are found as the sources of clk_h and clk_q in the functional constraints.
if {$mode eq "func"} {
    set domain_clocks {clk_line clk_line clk_h clk_h clk_q clk_q clk_ring clk_ring}
} else {
    set domain_clocks {clk_line clk_line clk_h clk_line clk_q clk_line clk_ring clk_ring}
    set func_sdc [optional_env REPORT_FUNC_SDC [file normalize [file dirname [info script]]/../constraints/rsfec_func.sdc]]
    set source [open $func_sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set gates {}
    foreach name {clk_h clk_q} {
        set pattern [format {create_generated_clock\s+-name\s+%s\s[^\n]*\[get_pins\s+(\S+)\]} $name]
        if {![regexp $pattern $text -> gate_name]} {
            error "clock_tree_report: $func_sdc defines no $name on a pin"
        }
        set gate [get_pins -quiet $gate_name]
        if {[llength $gate] != 1} {
            error "clock_tree_report: no pin $gate_name, the source of $name in $func_sdc"
        }
        dict set gates $name $gate
    }
}
foreach name [lsort -unique [dict values $domain_clocks]] {
    if {[llength [get_clocks -quiet $name]] != 1} {
        error "clock_tree_report: clock $name is not defined by the constraints"
    }
}

# timing
find_timing_paths -path_delay max -group_path_count 1

# latency of a sink for one clock, midway between the early and the late arrival of its
# active edge so that the 5% derates cancel; empty when the clock does not reach it
proc sink_latency {pin edge name} {
    global ideal_arrivals
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind] || $clock ne $name} continue
            if {$kind eq "ideal"} {
                incr ideal_arrivals
            }
            set clock_edge [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$mark eq "^" ? 0 : 1}]]
            set time [ps [expr {[$path arrival] - $clock_edge}]]
            dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side [dict get $found $side] $time] : $time}]
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return ""
    }
    expr {([dict get $found min] + [dict get $found max]) / 2}
}

# tree structure and sink latencies, by domain
set latency {}
set structure {}
set ideal_arrivals 0
foreach name $domains {
    set clock_name [dict get $domain_clocks $name]
    if {$mode eq "func" || $name eq "clk_ring"} {
        set walk [walk_clock $name]
    } elseif {$name eq "clk_line"} {
        set walk [walk_clock clk_line {} [dict values $gates]]
    } else {
        set walk [walk_clock clk_line [list [dict get $gates $name]]]
    }
    set unmeasured {}
    set levels {}
    set macro_pins 0
    dict set latency $name {}
    dict for {pin sink} [dict get $walk sinks] {
        lassign $sink edge depth
        set time [sink_latency $pin $edge $clock_name]
        if {$time eq ""} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        dict set latency $name $pin $time
        lappend levels $depth
        if {[[[$pin instance] liberty_cell] name] in $macro_masters} {
            incr macro_pins
        }
    }
    if {[llength $unmeasured]} {
        miss "$name: [llength $unmeasured] sinks have no $clock_name arrival, such as [lindex $unmeasured 0]"
    }
    set level_range [expr {[llength $levels] ? "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" : "-"}]
    dict set structure $name [list [dict get $walk cells] [dict get $walk buffers] $level_range [dict get $walk widest] $macro_pins]
}
if {$ideal_arrivals} {
    miss "$ideal_arrivals clock arrivals at sinks are ideal, not propagated"
}

# every register is a sink of some clock
set strays {}
foreach pin [all_registers -clock_pins] {
    set clocked [lmap name $domains { if {[dict exists $latency $name $pin]} { set name } else continue }]
    if {![llength $clocked]} {
        lappend strays [get_full_name $pin]
    }
}
if {[llength $strays]} {
    miss "[llength $strays] register clock pins are reached by none of $domains, such as [lindex $strays 0]"
}

# insertion delay and skew by domain
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $mean $high [expr {$high - $low}]
}

set rows {}
foreach name $domains {
    lassign [dict get $structure $name] cells buffers level_range widest macros
    set pins [dict get $latency $name]
    if {![dict size $pins]} {
        miss "$name: no sinks"
        lappend rows [list $name [dict get $domain_clocks $name] 0 0 $cells $buffers $level_range $widest - - - - - -]
        continue
    }
    lassign [spread [dict values $pins]] low mean high skew
    set limit [expr {[dict exists $insertion_limit $name] ? [dict get $insertion_limit $name] : "-"}]
    figure insertion_min_${name}_${mode}_${corner_name}_ps $low
    figure insertion_mean_${name}_${mode}_${corner_name}_ps $mean
    figure insertion_max_${name}_${mode}_${corner_name}_ps $high
    figure skew_${name}_${mode}_${corner_name}_ps $skew
    if {$limit ne "-" && $high > $limit} {
        miss "$name: insertion delay [format %.1f $high] ps over the limit of $limit ps"
    }
    if {$skew > $skew_limit} {
        miss "$name: skew [format %.1f $skew] ps over the limit of $skew_limit ps"
    }
    lappend rows [list $name [dict get $domain_clocks $name] [dict size $pins] $macros $cells $buffers $level_range $widest \
        [format %.1f $low] [format %.1f $mean] [format %.1f $high] $limit [format %.1f $skew] $skew_limit]
}

# crossing registers: those that launch or capture a path between two of the synchronous
# domains; paths to scan inputs and ports are left out
set crossing {}
set scan_endpoints {}
set port_endpoints {}
if {$mode eq "func"} {
    # the timed paths between the three clocks
    foreach from $synchronous {
        foreach to $synchronous {
            if {$from eq $to || ![dict size [dict get $latency $from]]} continue
            set captures {}
            foreach path_end [find_timing_paths -from [dict keys [dict get $latency $from]] -to [get_clocks $to] -path_delay max \
                                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set pin [$path_end pin]
                if {[$pin is_top_level_port]} {
                    dict set port_endpoints $pin 1
                } elseif {[$pin port_name] eq "SI"} {
                    # scan data input of the kit's scan flops
                    dict set scan_endpoints $pin 1
                } else {
                    lappend captures $pin
                    dict set crossing [[$path_end target_clk_path] pin] $to
                }
            }
            if {[llength $captures]} {
                foreach pin [get_fanin -to $captures -startpoints_only -flat] {
                    if {[dict exists $latency $from $pin]} {
                        dict set crossing $pin $from
                    }
                }
            }
        }
    }
} else {
    # In shift mode every scan flop takes its scan input and the functional paths between
    # the branches are not timed, so the same registers are found along the netlist,
    # through every cell arc.
    set owner {}
    foreach name $synchronous {
        foreach pin [dict keys [dict get $latency $name]] {
            dict set owner [get_full_name [$pin instance]] [list $name $pin]
        }
    }
    foreach from $synchronous {
        set outputs {}
        foreach pin [dict keys [dict get $latency $from]] {
            lappend outputs {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
        }
        if {![llength $outputs]} continue
        set captures {}
        foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
            if {[$pin is_top_level_port]} {
                dict set port_endpoints $pin 1
                continue
            }
            set instance [get_full_name [$pin instance]]
            if {![dict exists $owner $instance]} continue
            lassign [dict get $owner $instance] to clock_pin
            if {$to eq $from || $pin eq $clock_pin} continue
            if {[$pin port_name] in {SI SE}} {
                dict set scan_endpoints $pin 1
                continue
            }
            lappend captures $pin
            dict set crossing $clock_pin $to
        }
        if {[llength $captures]} {
            foreach pin [get_fanin -to $captures -startpoints_only -flat -trace_arcs all] {
                if {[dict exists $latency $from $pin]} {
                    dict set crossing $pin $from
                }
            }
        }
    }
}

set crossing_times {}
set crossing_rows {}
foreach name $synchronous {
    set times {}
    dict for {pin clock} $crossing {
        if {$clock ne $name} continue
        if {![dict exists $latency $name $pin]} {
            miss "crossing register clock pin [get_full_name $pin] has no [dict get $domain_clocks $name] arrival"
            continue
        }
        lappend times [dict get $latency $name $pin]
    }
    if {![llength $times]} {
        miss "$name: no crossing registers found"
        continue
    }
    lassign [spread $times] low mean high
    lappend crossing_rows [list $name [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high]]
    lappend crossing_times {*}$times
}
note "crossings to scan inputs ([dict size $scan_endpoints] endpoints) and to ports ([dict size $port_endpoints]) are not counted as crossing registers"

puts ""
puts "Clock tree at $corner in $mode mode (ps; latency of each sink midway between early and late arrival)"
print_table {domain clock sinks macro_pins tree_cells buffers levels widest_fanout insertion_min mean max limit skew limit} $rows
if {$mode eq "shift"} {
    set all {}
    foreach name $synchronous {
        lappend all {*}[dict values [dict get $latency $name]]
    }
    if {[llength $all]} {
        lassign [spread $all] low mean high skew
        puts [format "clk_line over all three branches: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
                  [llength $all] $low $high $mean $skew]
        figure skew_clk_line_all_branches_${mode}_${corner_name}_ps $skew
        note "the specification limits skew within each domain and among the three at crossing registers, so the skew of the shift clock over all three branches is reported without a limit"
    }
}
puts ""
puts "Crossing registers among the clk_line, clk_h and clk_q domains"
print_table {domain registers latency_min mean max} $crossing_rows
if {[llength $crossing_times]} {
    lassign [spread $crossing_times] low mean high crossing_skew
    puts "spread across the three domains [format %.1f $crossing_skew] ps (limit $crossing_skew_limit ps)"
    figure crossing_skew_${mode}_${corner_name}_ps $crossing_skew
    if {$crossing_skew > $crossing_skew_limit} {
        miss "crossing registers: spread [format %.1f $crossing_skew] ps over the limit of $crossing_skew_limit ps"
    }
}
puts ""
finish "clock_tree_report $mode $corner"
