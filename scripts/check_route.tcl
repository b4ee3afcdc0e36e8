# Holds the routed DEF to what a hand-off needs: every signal net routed, every cell's
# supply pins on the grid, the macros placed and fixed inside the outline, and the
# router's DRC count and the final slack, which a run may carry only as rows of
# signoff/pending. Run by OpenROAD with ROUTE_DEF, ROUTE_DRC and ROUTE_TIMING set.
source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set faults {}

set pending_file [file normalize [file dirname [info script]]/../signoff/pending]

proc listed {key} {
    global pending_file
    set pending [open $pending_file]
    set text [read $pending]
    close $pending
    regexp -line "^$key\[ \t\]" $text
}

proc judge {key figure failing text} {
    global faults
    puts "FIGURE $key $figure"
    if {$failing} {
        if {[listed $key]} {
            puts "route check: $text (listed in signoff/pending as $key)"
        } else {
            lappend faults "$text, not listed in signoff/pending"
        }
    }
}

# signal nets without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "FIGURE route_unrouted_nets [llength $unrouted]"
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] signal nets have no wires, first [lrange $unrouted 0 4]"
}

# supply pins
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts "FIGURE route_open_supply_pins $open_supply"
if {$open_supply} {
    lappend faults "$open_supply supply pins are not connected"
}

# macros
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
            || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] lies outside the die"
    }
}

# router DRC count
set drc_file $::env(ROUTE_DRC)
if {![file exists $drc_file]} {
    lappend faults "no router DRC report $drc_file"
} else {
    set report [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    judge route_drc $violations [expr {$violations > 0}] "$violations router DRC violations"
}

# final slack, the worst of the per-corner reports on extracted parasitics
set setup ""
set hold ""
foreach timing_file $::env(ROUTE_TIMING) {
    set file_setup ""
    set file_hold ""
    if {[file exists $timing_file]} {
        set report [open $timing_file]
        set text [read $report]
        close $report
        regexp -line {^worst slack max (\S+)} $text -> file_setup
        regexp -line {^worst slack min (\S+)} $text -> file_hold
        # report_check_types -violators writes a section only where a limit is missed
        foreach kind {slew capacitance fanout} {
            if {[regexp -line "^max $kind\$" $text]} {
                lappend faults "max $kind violators in $timing_file"
            }
        }
    }
    if {$file_setup eq "" || $file_hold eq ""} {
        lappend faults "no worst slack in $timing_file"
        continue
    }
    if {$setup eq "" || $file_setup < $setup} {
        set setup $file_setup
    }
    if {$hold eq "" || $file_hold < $hold} {
        set hold $file_hold
    }
}
if {$setup ne "" && $hold ne ""} {
    judge route_setup $setup [expr {$setup < 0}] "worst setup slack $setup ps"
    judge route_hold $hold [expr {$hold < 0}] "worst hold slack $hold ps"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT route check: $fault"
    }
    exit 1
}
puts "route check: passed"
exit 0
