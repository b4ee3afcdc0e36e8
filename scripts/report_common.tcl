# Shared setup of the clock-tree and crossing reports: one corner per session
source [file dirname [info script]]/../flow/settings.tcl

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report: environment variable $name is not set"
    }
    return $::env($name)
}

proc optional_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# results
set misses {}

proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS $text"
}

proc note {text} {
    puts "note: $text"
}

proc figure {name value} {
    puts "FIGURE $name [format %.1f $value]"
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc finish {title} {
    global misses
    if {[llength $misses]} {
        puts "$title: FAIL, [llength $misses] misses"
        exit 1
    }
    puts "$title: PASS"
    exit 0
}

# Columns are padded to their widest entry; rows are lists of the same length as the header.
proc print_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row [concat [list $header] $rows] {
        set line {}
        foreach cell $row width $widths {
            append line [format "%-*s  " $width $cell]
        }
        puts [string trimright $line]
    }
}

# inputs
set corner [string toupper [require_env REPORT_CORNER]]
if {$corner ni {SS FF}} {
    error "report: REPORT_CORNER is $corner, not SS or FF"
}
set mode [optional_env REPORT_MODE func]
if {$mode ni {func shift}} {
    error "report: REPORT_MODE is $mode, not func or shift"
}
set def_file [require_env REPORT_DEF]
set sdc_file [optional_env REPORT_SDC [file normalize [file dirname [info script]]/../constraints/rsfec_$mode.sdc]]
set spef_file [optional_env REPORT_SPEF ""]
foreach file [list $def_file $sdc_file $spef_file] {
    if {$file ne "" && ![file readable $file]} {
        error "report: cannot read $file"
    }
}

# libraries, layout and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_def $def_file

# Every cell but the taps and fillers needs a timing view, or paths through it go untimed.
set unmapped {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL" && $master ne $tap_cell && ![string match FILL* $master] && ![string match DECAP* $master]} {
        dict incr unmapped $master
    }
}
if {[dict size $unmapped]} {
    error "report: cells without a $corner timing view: $unmapped"
}

# Extracted parasitics are read ahead of the constraints, as sign-off reads them: the port
# budgets count from the register nearest the tree's mean arrival, which the constraints
# choose when they are read, and without wires they chose one that is nearest only on the
# unwired tree (ECO 1 on 25 Dec, shift mode at FF: a register clocked 216.3 ps late, about
# 27 ps after the mean with wires, which read as a hold miss of -11.9 ps at pma_tx_data).
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
}
read_sdc $sdc_file

# estimated parasitics; the clocks are propagated first, or the estimate leaves the clock
# nets out
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
    source $platform/setRC.tcl
    # clock nets priced on M5, as the placement and tree stages do
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Every driver that has loads must be annotated, or its wires count as nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> count listed partial partly_listed]} {
    error "report: cannot read the parasitic annotation report"
}
set unannotated {}
foreach name [concat $listed $partly_listed] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "report: cannot find the unannotated driver $name"
    }
    set pins [[lindex $pin 0] connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            lappend unannotated $name
            break
        }
    }
    $pins finish
}
if {[llength $unannotated]} {
    error "report: [llength $unannotated] drivers with loads have no parasitics, such as [lindex $unannotated 0]"
}

# clock trees

# A built tree's leaf nets carry a cluster of about 20 sinks; a clock without a tree drives
# its registers from the root net or straight from the clock gates.
set tree_fanout_limit 64
set macro_masters [lmap lef $macro_lefs { file rootname [file tail $lef] }]

# active edge of a clock pin, from its cell's clocked arcs; empty for other pins
proc active_edge {pin} {
    global active_edges
    set lib_cell [[$pin instance] liberty_cell]
    set key [$lib_cell name]/[$pin port_name]
    if {![info exists active_edges($key)]} {
        set active_edges($key) ""
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[[$arc_set from] name] eq [$pin port_name] && [$arc_set role] in {"Reg Clk to Q" setup}} {
                set active_edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    return $active_edges($key)
}

# Walks a clock from its source, or from the given driver pins on its network, through
# every cell that passes it on (buffers, inverters, clock gates) to the register and macro
# clock pins, and stops at the sources of other clocks and at the given stop pins. Returns
# a dict: cells, buffers, widest (fanout) and widest_net, other_loads, and sinks as
# {pin {edge levels}}. Misses a clock whose widest net shows that no tree was built.
proc walk_clock {name {sources {}} {stops {}}} {
    global tree_fanout_limit
    set walk [dict create cells 0 buffers 0 widest 0 widest_net "" other_loads 0 sinks {}]
    if {![llength $sources]} {
        set sources [[lindex [get_clocks $name] 0] sources]
    }
    set front [lmap source $sources { list $source 0 }]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item driver levels
            set loads {}
            set pins [$driver connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_load]} {
                    lappend loads $pin
                }
            }
            $pins finish
            if {[llength $loads] > [dict get $walk widest]} {
                dict set walk widest [llength $loads]
                dict set walk widest_net [expr {[$driver is_top_level_port] ? [get_full_name $driver] : [get_full_name [$driver net]]}]
            }
            foreach pin $loads {
                set instance [$pin instance]
                set passed 0
                set roots 0
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    if {[sta::is_clock_src $output] || $output in $stops} {
                        incr roots
                    } elseif {[sta::is_clock $output]} {
                        set passed 1
                        lappend next [list $output [expr {$levels + 1}]]
                    }
                }
                set lib_cell [$instance liberty_cell]
                if {$passed} {
                    dict incr walk cells
                    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
                        dict incr walk buffers
                    }
                } elseif {!$roots} {
                    set edge [active_edge $pin]
                    if {$edge eq ""} {
                        dict incr walk other_loads
                    } else {
                        dict set walk sinks $pin [list $edge $levels]
                    }
                }
            }
        }
        set front $next
    }
    if {[dict get $walk widest] > $tree_fanout_limit} {
        miss "$name: no clock tree, net [dict get $walk widest_net] drives [dict get $walk widest] pins (a built tree's nets drive at most $tree_fanout_limit)"
    }
    if {[dict get $walk other_loads]} {
        note "$name: [dict get $walk other_loads] loads on the clock network are neither sinks nor clock cells"
    }
    return $walk
}

puts "layout      $def_file"
puts "mode        $mode"
puts "constraints $sdc_file"
puts "corner      $corner, cells at $corner, macros at their only (typical) view"
puts "parasitics  $parasitics"
puts "clocks      propagated"
