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
write_timing_model -library_name rsfec_[string tolower $corner] $views/rsfec_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef $views/rsfec.lef
    write_verilog $views/rsfec.v
    file copy -force $build/6_final.spef $views/rsfec.spef
}
puts "views $corner: written to $views"
