# Layout picture of a saved DEF, for openroad with an offscreen display

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITIONS)]} {
    foreach partition $::env(PARTITIONS) {
        read_lef $::env(BUILD_DIR)/$partition/abstract/$partition.lef
    }
}
read_def $::env(PICTURE_DEF)

# Cells and macros without their metal, so the placement reads at strip scale
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Layers/M9" visible true
# Without an area the offscreen view has no size and writes nothing
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
