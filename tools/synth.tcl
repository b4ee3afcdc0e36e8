# gatesyn script: rsfec at the SS corner. The Makefile passes the sources, constraints and
# output folder in the environment (see tools.mk).
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries, SS corner
# LVT is the base flavour and comes first, so its picoseconds set the time unit. SLVT serves
# the paths that LVT can't close, and its leakage price below keeps it off all others, well
# inside the 25% cap. RVT is read only for the kit cells that the clock and test wrappers
# name; synthesis picks no RVT cell of its own, since the clk_line paths have no slack to
# give for it at SS.
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl
set_layout_estimate -figures {leak_price 0.25}

# cells left out
# The wrappers' RVT cells stay where the RTL places them.
# FAx1's inverted sum output is slow (184 ps at SS on an encoder feedback path that
# missed by 122 ps at placement), so XOR trees are built from XOR gates.
# DFFHQx4 has no scan twin, and the falling-edge flops, latches, scan flops and clock gates
# come only from the RTL's wrappers or from the scan swap after the floorplan. The tiny
# cells stay out as in the kit's flow, to ease routing.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* SDF* ICG*}

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# equivalence and RTL checks pair every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set includes {}
foreach folder $env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $env(SYNTH_TOP) {*}$includes {*}$env(SYNTH_FILES)
link_design

# clock and test structure stays as instantiated
# Module names are gone after the link, so the wrappers are found by what they hold: kit
# cells that the RTL places (u_cell in each clock wrapper) and the two stages of each
# synchronizer.
set kept [get_cells u_clock_reset]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {$reference eq "register"} {
        if {[regexp {^(.+)\.stage[12]\$} $name -> parent]} {
            lappend kept $cell [get_cells $parent]
        }
    } elseif {$reference ne "module"} {
        lappend kept $cell
        if {[regexp {^(.+)\.u_cell$} $name -> parent]} {
            lappend kept [get_cells $parent]
        }
    }
}
set kept [lsort -unique $kept]
puts "kept instances: [llength $kept]"
set_dont_touch $kept

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_netlist $out/synth.v
