# Picture of a saved stage, from its DEF: PICTURE_DEF names it, PICTURE_FILE the PNG.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, so the grid's wires are taken out of this copy instead,
# to show the cells under them.
if {![info exists ::env(PICTURE_GRID)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
        }
    }
}
save_image -resolution 0.25 $::env(PICTURE_FILE)
