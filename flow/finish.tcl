# Finish: fill, the final database and the files that leave the flow

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint 8_spares {func shift} [list read_spef $results/8_spares.spef]

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
set stage 9_final
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
set parasitics [list read_spef $results/$stage.spef]

source [file join [file dirname [info script]] report.tcl]
