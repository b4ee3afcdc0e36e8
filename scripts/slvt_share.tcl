# Share of SLVT cells in a placed or routed DEF (SLVT_DEF), against SLVT_LIMIT percent (25)
set limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}
if {![string is double -strict $limit]} {
    puts "FAULT slvt share: SLVT_LIMIT is not a number ($limit)"
    exit 1
}

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SLVT_DEF)

# Every standard cell counts, the clock tree, buffers and tie cells too. Macros have no
# flavour, and taps, fill and decap are physical only and exist in LVT alone, so they would
# only dilute the share.
set counts [dict create L 0 SL 0 R 0]
set unknown {}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {[llength $unknown] || $total == 0} {
    puts "FAULT slvt share: [llength $unknown] cells of no known flavour ([lsort -unique $unknown]), $total counted"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
dict for {flavour count} $counts {
    puts [format "%-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "$total cells counted, $skipped macros and physical cells left out"
puts [format "FIGURE slvt_share_percent %.2f" $share]
if {$share > $limit} {
    puts [format "FAULT slvt share: %.2f%% over the limit of %s%%" $share $limit]
    exit 1
}
puts [format "slvt share: %.2f%% within %s%%" $share $limit]
exit 0
