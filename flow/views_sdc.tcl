# Stand-alone constraints of one mode (VIEW_MODE, from VIEW_SDC) at VIEW_CORNER, for the
# hand-off views, read in OpenROAD's timer as sign-off reads them. The project's
# constraints count port budgets from the mean clock arrival at the registers, which only
# the sign-off command's sdc.tcl can find. Here those delays become plain numbers against
# the ideal clock edge, valid for this layout and corner.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SDC)
set views $build/views
source $flow_dir/settings.tcl
file mkdir $views

foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design rsfec

# parasitics ahead of the constraints, as sign-off reads them, so that the reference
# registers are chosen on the extracted clock trees
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $source_sdc
find_timing_paths -path_delay min_max -group_path_count 1

# early and late arrival (ps) of a clock's rising edge at a register clock pin
proc rise_arrivals {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne $clock_name} continue
            set time [expr {([$path arrival] - $edge_time) * 1e12}]
            if {![dict exists $found $side]} {
                dict set found $side $time
            } else {
                dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        error "views_sdc: no propagated $clock_name arrival at [get_full_name $pin]"
    }
    list [dict get $found min] [dict get $found max]
}

# The source counts a port delay from a reference register (-reference_pin), and the timer
# adds that register's late clock arrival to a -max delay and its early arrival to a -min
# delay, for inputs and outputs alike. A plain delay counts from the clock's own source
# instead, which for a divided clock lies at its gate, so the written delay takes the
# register's arrival less the source latency: added for an input, taken off for an output.
proc resolve {command side budget clock_name} {
    global references
    lassign [dict get $references $clock_name] early late source_early source_late
    if {$side eq "-max"} {
        set kind late
        set arrival [expr {$late - $source_late}]
        set terms [format "%.3f - %.3f" $late $source_late]
    } else {
        set kind early
        set arrival [expr {$early - $source_early}]
        set terms [format "%.3f - %.3f" $early $source_early]
    }
    if {$source_early == 0 && $source_late == 0} {
        set terms [format %.3f [expr {$side eq "-max" ? $late : $early}]]
    } else {
        set terms "($terms)"
    }
    if {$command eq "set_input_delay"} {
        set value [expr {$budget + $arrival}]
        set sign +
    } else {
        set value [expr {$budget - $arrival}]
        set sign -
    }
    list [format %.3f $value] "# $budget $sign $terms, from the $kind $clock_name arrival"
}

# early and late latency (ps) of a clock up to its own source pin: zero at a port, the
# master clock's tree up to the gate for a divided clock
proc source_latency {clock_name} {
    set sources [[lindex [get_clocks $clock_name] 0] sources]
    if {[llength $sources] != 1} {
        error "views_sdc: $clock_name has [llength $sources] source pins, not one"
    }
    set source [lindex $sources 0]
    if {[$source is_top_level_port]} {
        return {0 0}
    }
    rise_arrivals $source $clock_name
}

# source, one top-level command at a time
set file [open $source_sdc]
set text [read $file]
close $file
set lines [split [string trimright $text \n] \n]

set source_name [file tail [file dirname $source_sdc]]/[file tail $source_sdc]
set resolved [list [lindex $lines 0] \
    "# Written by flow/views_sdc.tcl from $source_name on the routed layout at $corner." \
    "# Port delays are resolved against the ideal clock edge and hold for this corner only."]
set references {}
set variables {}
set command ""
foreach line [lrange $lines 1 end] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend resolved $line
        continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set flat [string trim [string map [list "\\\n" " "] $command]]
    set original [string trimright $command \n]
    set command ""

    # the mean-arrival procedures themselves
    if {[regexp {^source\s+(\S+)$} $flat -> sourced] && [file tail $sourced] eq "sdc.tcl"} {
        continue
    }

    # a reference register, kept in the variable that the source names
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $flat -> variable clock_name]} {
        if {![info exists ::$variable] || [lindex [set ::$variable] 2] ne "-reference_pin"} {
            error "views_sdc: $variable has no reference register; the clock trees must be built"
        }
        set pin [lindex [set ::$variable] 3]
        dict set variables $variable $clock_name
        if {![dict exists $references $clock_name]} {
            lassign [rise_arrivals $pin $clock_name] early late
            lassign [source_latency $clock_name] source_early source_late
            dict set references $clock_name [list $early $late $source_early $source_late]
            lappend resolved "# At $corner, $clock_name reaches [get_full_name $pin]," \
                [format "# the register nearest its mean arrival, early at %.3f ps and late at %.3f ps (midway %.3f)." \
                     $early $late [expr {($early + $late) / 2}]]
            if {$source_early != 0 || $source_late != 0} {
                lappend resolved [format "# The timer adds the latency up to the %s gate (%.3f ps early, %.3f ps late)" \
                                      $clock_name $source_early $source_late] \
                    "# to every plain $clock_name delay, so the delays below leave it out."
            }
        }
        continue
    }

    # a port delay against that register
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $flat \
             -> delay_command variable side budget objects]} {
        if {![dict exists $variables $variable] || ![string is double -strict $budget]} {
            error "views_sdc: cannot resolve '$flat'"
        }
        set clock_name [dict get $variables $variable]
        lassign [resolve $delay_command $side $budget $clock_name] value note
        lappend resolved $note "$delay_command -clock $clock_name $side $value $objects"
        continue
    }

    if {[regexp {^source\s|at_mean_arrival|mean_clock_arrival|\{\*\}\$} $flat]} {
        error "views_sdc: cannot resolve '$flat'"
    }
    lappend resolved $original
}

set sdc $views/rsfec_${mode}_[string tolower $corner].sdc
set target [open $sdc w]
puts $target [regsub -all {\n\n\n+} [join $resolved \n] \n\n]
close $target
puts "views $corner: $mode constraints written to $sdc"
