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

# Cells and pins, without the power grid that would hide them
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set commands [join [list \
    "gui::fit" \
    "gui::set_display_controls Nets/Power visible false" \
    "gui::set_display_controls Nets/Ground visible false" \
    [list save_image -resolution [expr {$height / 1000}] $::env(IMAGE)]] "\n"]
gui::show $commands false
