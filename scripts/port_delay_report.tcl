# Port constraints as the timer applies them, for one set of constraints at one corner:
# the arrival each input delay gives its port and the required time each output delay sets,
# in ps, late and early, rise and fall. Two sets that agree here constrain the ports alike;
# with REPORT_COMPARE naming an earlier report, every port is compared with it.
source [file dirname [info script]]/../flow/settings.tcl

foreach name {REPORT_NETLIST REPORT_SPEF REPORT_CORNER REPORT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_delay_report: environment variable $name is not set"
    }
}
set corner [string toupper $::env(REPORT_CORNER)]

foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design rsfec
read_spef $::env(REPORT_SPEF)

# The project's constraints need the built trees for their mean arrivals; plain ones ignore it.
set ::clock_tree_built 1
puts "reading $::env(REPORT_SDC)"
read_sdc $::env(REPORT_SDC)
puts "read $::env(REPORT_SDC)"
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# clock ports carry no delay of their own
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        if {[$source is_top_level_port]} {
            dict set clock_ports [get_full_name $source] 1
        }
    }
}

# one time per side and edge: the latest late and earliest early arrival at an input, the
# earliest late and latest early required time at an output
proc port_times {pin direction} {
    set vertex [lindex [$pin vertices] end]
    set times {}
    set clocks {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set found ""
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} continue
                dict set clocks $clock 1
                set time [expr {($direction eq "input" ? [$path arrival] : [$path required]) * 1e12}]
                set later [expr {($side eq "max") == ($direction eq "input")}]
                if {$found eq "" || ($later ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
            $paths finish
            lappend times [expr {$found eq "" ? "-" : [format %.3f $found]}]
        }
    }
    list [join [lsort [dict keys $clocks]] ,] {*}$times
}

set rows {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {[dict exists $clock_ports $name] || $direction ni {input output}} continue
    lappend rows [list $name $direction {*}[port_times $pin $direction]]
}
$pins finish

puts "port constraints at $corner (ps): input arrivals, output required times"
puts "port\tdirection\tclocks\tlate_rise\tlate_fall\tearly_rise\tearly_fall"
foreach row [lsort -dictionary -index 0 $rows] {
    puts [join $row \t]
}

# comparison with an earlier report
# Resolved delays are written to 0.001 ps and each report rounds to 0.001 ps, so values
# within 0.002 ps agree.
if {![info exists ::env(REPORT_COMPARE)] || $::env(REPORT_COMPARE) eq ""} {
    return
}
set file [open $::env(REPORT_COMPARE)]
set earlier {}
set table 0
foreach line [split [read $file] \n] {
    if {[string match "port\tdirection\t*" $line]} {
        set table 1
    } elseif {$table && [llength [split $line \t]] == 7} {
        dict set earlier [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
}
close $file
set differing {}
foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $earlier $name]} {
        lappend differing $name
        continue
    }
    set other [dict get $earlier $name]
    set same [expr {[lrange $row 1 2] eq [lrange $other 0 1]}]
    foreach value [lrange $row 3 end] previous [lrange $other 2 end] {
        if {($value eq "-") != ($previous eq "-") || ($value ne "-" && abs($value - $previous) > 0.002)} {
            set same 0
        }
    }
    if {!$same} {
        lappend differing $name
    }
}
if {[dict size $earlier] != [llength $rows] || [llength $differing]} {
    puts "port constraints differ from $::env(REPORT_COMPARE) at [llength $differing] of [llength $rows] ports\
          ([dict size $earlier] there), such as [lrange $differing 0 4]"
    exit 1
}
puts "port constraints agree with $::env(REPORT_COMPARE) at all [llength $rows] ports within 0.002 ps"
