# Flow settings for rsfec, by stage

# platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L SL R} { string cat $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeram7_64x256.lib]

proc corner_libs {corner} {
    global platform
    set files {}
    foreach flavour {LVT SLVT RVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $files
}

# cells that repair and the tree may not use, as in synthesis: RVT (but where the RTL names
# it), the tiny cells, DFFHQx4 (no scan twin), falling-edge flops and latches
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* SDF* ICG*}

# floorplan
set site asap7sc7p5t
set utilization 0.62
set tap_share 0.005
set aspect_ratio 0.93
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.16
set deskew_channel 16.2
set delay_channel 30.24

# pins
set rx_layer M4
set tx_layers {M4 M6}
set south_layer M5
set clock_layer M5
set notch_pin_inset 0.1

# routing layers: signals stay on M1 to M7, M8 and M9 carry the grid
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.70
# Slew and capacitance margin, in percent, of the test controls' trees (scan_en, test_mode).
# Nothing repairs them after placement, and with 25% a scan-enable net of 342 loads reached
# 0.345 ns at SS in sign-off against the 0.32 ns limit once routed (rel-8).
set test_slew_margin 40

# clock tree: clusters of about 20 sinks within 50 um, skew bounded well inside the
# 60 ps limit to leave room for routing
set cts_cluster_size 20
set cts_cluster_diameter 50
set cts_max_skew 40

# repair: hold aims past the constraints' own 10 ps uncertainty
set setup_margin 0
set hold_margin 5
set hold_pad_cell BUFx2_ASAP7_75t_L
# delay cells before each reset synchronizer's first stage (flow/cts.tcl): six left removal
# in shift mode at FF 2.9 ps short on the routed layout with the denser grid (route-7)
set reset_pad_count 8

# routing
set route_adjust_low 0.30
set route_adjust_high 0.15
set route_iterations 30
# Fill in every flavour, since each flavour's cells need fill of their own implant beside them.
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# scan
set scan_chains 42
set ring_scan_chains 1
set scan_chain_limit 700
