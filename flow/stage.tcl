# Stage driver: each stage starts from the database that the previous one saved, so any
# stage can be run again alone. STAGE names it; BUILD_DIR holds the databases.
set flow_dir $::env(FLOW_DIR)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
source $flow_dir/settings.tcl

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $name"
}

proc report_timing_summary {name} {
    global build
    set file $build/$name.timing.rpt
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts "$name: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# libraries: the slow corner up to placement, slow and fast from the clock tree on,
# where hold repair needs the fast one; the macros have one view for both
if {$stage in {floorplan place}} {
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty $lib
    }
} else {
    define_corners ss ff
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat [corner_libs FF] $macro_libs] {
        read_liberty -corner ff $lib
    }
}

switch $stage {
    floorplan {
        read_verilog $build/synth.v
        link_design $::env(TOP)
    }
    place {
        read_db $build/2_floorplan.odb
    }
    cts {
        read_db $build/3_3_placed.odb
    }
    route {
        read_db $build/4_cts.odb
    }
    eco {
        read_db $build/5_2_route.odb
    }
    finish {
        read_db $build/5_3_eco.odb
    }
    default {
        error "stage: unknown stage $stage"
    }
}

# port delays count from the mean register clock arrival once the tree stands
if {$stage ni {floorplan place cts}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# tool settings that OpenROAD's commands don't carry, from tools/
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use_cells

switch $stage {
    floorplan {
        source $flow_dir/floorplan.tcl
        source $flow_dir/pins.tcl
        source $flow_dir/pdn.tcl
        source $flow_dir/scan_swap.tcl
        source $flow_dir/scan_stitch.tcl
        stitch_scan_chains name
        save_stage 2_floorplan
    }
    place {
        source $flow_dir/place.tcl
    }
    cts {
        source $flow_dir/cts.tcl
    }
    route {
        source $flow_dir/route.tcl
    }
    eco {
        source $flow_dir/eco.tcl
    }
    finish {
        source $flow_dir/finish.tcl
    }
}
