# Power grid over the whole L: M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 meshes that
# the chip's bumps feed from above, and M5 straps onto the macros' M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M6 and M8 both run across, so M7 straps join them. The pitches and widths of M7 to M9
# follow the drop budget of the specification (Power grid): M8 and M9 carry no signals and
# take 1.8 um straps (under the 2.0 um width limit, 1.6 um apart) at a 10 um pitch, and M7
# straps at a 10 um pitch shorten the M6 runs that feed the deskew buffers' macros.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The wide-strap V6 cuts that pdngen packs by default stand 34 nm apart, under the 45 nm
# spacing rule, and V8 arrays break the GDS check, so both connections get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros' supply pins are M4 stripes, which M5 straps cross above the macro.
define_pdn_grid -name macros -macro -cells {fakeregfile_32x46 fakeram7_64x256} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
