# Picture of a level, from its DEF, since the router's database
# does not open here

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Cells and pins, without the power grid that would hide them. PICTURE_AREA
# (x0 y0 x1 y1 in um) draws that part of the level alone, 1,600 pixels wide.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set size [list -resolution [expr {$height / 1000}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set size [list -area $::env(PICTURE_AREA) -width 1600]
}
set commands [list "gui::fit" \
    "gui::set_display_controls Nets/Power visible false" \
    "gui::set_display_controls Nets/Ground visible false"]
# PICTURE_NETS: only these nets are drawn, highlighted over the cells
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    lappend commands "gui::set_display_controls Nets/* visible false"
    foreach net $::env(PICTURE_NETS) {
        lappend commands [list select -type Net -name $net -highlight 0]
    }
}
lappend commands [list save_image {*}$size $::env(IMAGE)]
set commands [join $commands "\n"]
gui::show $commands false
