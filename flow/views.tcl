# Hand-off views of the routed level for one corner a session: the timing model at
# VIEW_CORNER, and at SS also the abstract LEF and the netlist. With both corners loaded
# the fast model would take the slow clock-to-output, so each corner has its own run.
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

# constraints without the port driving cells, which the model would count into every arc
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        lappend kept $line
    }
}
set sdc $views/rsfec_func_views.sdc
set target [open $sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name rsfec_[string tolower $corner] $views/rsfec_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef $views/rsfec.lef
    write_verilog $views/rsfec.v
    file copy -force $build/6_final.spef $views/rsfec.spef
    foreach mode {func shift} {
        file copy -force $flow_dir/../constraints/rsfec_$mode.sdc $views/rsfec_$mode.sdc
    }
}
puts "views $corner: written to $views"
