# Hand-off views of the routed level for one corner a session: the timing model and the
# constraints of both modes at VIEW_CORNER, and at SS also the abstract LEF and the netlist.
# With both corners loaded the fast model would take the slow clock-to-output, so each
# corner has its own run.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
source $flow_dir/settings.tcl
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $build/6_final.odb

# stand-alone constraints of both modes at this corner
# Each mode is read in OpenROAD's timer, in a session of its own, as sign-off reads it. The
# layout tool's own reading of the mean arrival picks other reference registers (on route-6
# the late clk_q arrival at SS came out 1.5 ps earlier), so its numbers would not be sign-off's.
set timing_netlist $build/views_timing.v
write_verilog -remove_cells [concat $fill_cells $tap_cell] $timing_netlist
set ::env(VIEW_NETLIST) $timing_netlist
foreach mode {func shift} sdc [list $::env(SDC_FILE) $flow_dir/../constraints/rsfec_shift.sdc] {
    set ::env(VIEW_MODE) $mode
    set ::env(VIEW_SDC) [file normalize $sdc]
    exec sta -no_splash -exit $flow_dir/views_sdc.tcl >@ stdout 2>@ stderr
}

# timing model from this corner's functional constraints without the port driving cells,
# which the model would count into every arc
set source [open $views/rsfec_func_[string tolower $corner].sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        lappend kept $line
    }
}
set sdc $build/views_model_[string tolower $corner].sdc
set target [open $sdc w]
puts $target [join $kept \n]
close $target

read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set lib $views/rsfec_[string tolower $corner].lib
write_timing_model -library_name rsfec_[string tolower $corner] $lib

# note on estimates at the top of the model
# The macros have a typical view only, so the note also says whether any port path passes
# a macro's data pins, where an arc of the model would rest on that view.
set macro_masters [lmap file $macro_lefs { file rootname [file tail $file] }]
set macro_pins 0
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs all] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs all]] {
    if {![$pin is_top_level_port] && ![sta::is_clock $pin] && [[[$pin instance] liberty_cell] name] in $macro_masters} {
        incr macro_pins
    }
}
if {$macro_pins} {
    set reach [list "$macro_pins macro data pins lie on port paths, so the arcs through them" \
                   "are estimates too."]
} else {
    set reach [list "No port path reaches a macro's data pins, so the arcs below rest on the" \
                   "standard cells alone."]
}
set note [list "/* rsfec at $corner, written by flow/views.tcl from the routed layout." \
    "   The SRAM macros ([join $macro_masters " and "]) have a typical Liberty view" \
    "   only, which every corner takes with a 10% derate, and the block's power and IR-drop" \
    "   figures rest on the macros' stated power. Figures that rest on either are estimates." \
    "   [lindex $reach 0]" "   [lindex $reach 1] */"]
set file [open $lib]
set text [read $file]
close $file
set first [string first \n $text]
if {[regexp {^/\*.*\*/$} [string range $text 0 [expr {$first - 1}]]]} {
    set text "[string range $text 0 $first][join $note \n]\n[string range $text [expr {$first + 1}] end]"
} else {
    set text "[join $note \n]\n$text"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

if {$corner eq "SS"} {
    source $flow_dir/views_lef.tcl
    write_verilog $views/rsfec.v
    file copy -force $build/6_final.spef $views/rsfec.spef
}
puts "views $corner: written to $views"
