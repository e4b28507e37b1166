# Block views of the routed level: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set source_stage $::env(VIEWS_STAGE)
file mkdir $views
read_db $results/$source_stage.odb

# Constraints
# Port drivers are left out while the constraints are read, because the
# timing model would count the clock port's driver into every arc and the
# parent would read hold that much better than it is. The tile's model
# comes from the shift mode, where scan_en is free, so that it keeps the
# arcs of scan_en, and the top's func mode holds that pin by case analysis.
# The top's own model comes from the func mode, because its shift mode
# holds clk low and would leave every functional port without an arc.
set ::clock_tree_built 1
set model_mode [expr {$design eq "hsr_top" ? "func" : "shift"}]
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_modes $model_mode [list read_spef $results/$source_stage.spef]
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The LEF closes every layer the level uses over its whole area, so the
# parent routes across it only above those layers.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
