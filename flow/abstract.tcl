# Block views of the placed level: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $results/5_place.odb

# Port drivers are left out while the constraints are read, because the
# timing model would count the clock port's driver into every arc and the
# parent would read hold that much better than it is.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell
set_layer_values
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The LEF closes every layer the level uses over its whole area, because
# the level is not routed yet and its own wires will fill those layers.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
