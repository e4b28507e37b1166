# Top floorplan: two rows of four tiles on a horizontal spine

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_layer_values
set block [ord::get_db_block]

# Tiles
# u_tile0 to u_tile3 form the upper row west to east, u_tile4 to u_tile7
# the lower row, so column c holds tiles c and c + 4.
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set tile [$block findInst u_tile$index]
    if {$tile eq "NULL"} {
        error "tile instance u_tile$index not found"
    }
    lappend tiles $tile
}
set master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# Die
# West and east ends hold the intake and the merge with their pins, the
# spine between the rows holds the crossbar registers, and the channels
# between tiles carry only wires and straps.
set step [placement_step]
set row [row_height]
set end_width [snap $::env(END_WIDTH) $step]
set channel [snap $::env(CHANNEL_WIDTH) $step]
set spine [snap $::env(SPINE_HEIGHT) $row]
set core_width [expr {2 * $end_width + 4 * $tile_width + 3 * $channel}]
set core_height [expr {2 * $tile_height + $spine}]

# A margin of one step and two rows keeps the rails inside the die
set margin_x $step
set margin_y [expr {2 * $row}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "Die: %.3f x %.3f um, tiles %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    $die_width $die_height $tile_width $tile_height $spine $channel]

# Tile places
# The lower row is mirrored about the x axis, so both rows face their pins
# to the spine.
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
proc column_left {column} {
    return [expr {$::margin_x + $::end_width + $column * ($::tile_width + $::channel)}]
}
for {set column 0} {$column < 4} {incr column} {
    set x [column_left $column]
    place_macro -macro_name u_tile$column -location [list $x $spine_top] -orientation R0 -exact
    place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $margin_y] -orientation MX -exact
}
foreach tile $tiles {
    $tile setPlacementStatus FIRM
}

# Channels
# No cell goes between tiles of a row. The halo takes the rows there away,
# and a blockage holds the channel over its whole height. Towards the spine
# the halo leaves 2.16 um for the wires that fan into the tile pins.
set halo_x [expr {$channel / 2}]
set halo_y [expr {8 * $row}]
for {set column 0} {$column < 3} {incr column} {
    set left [expr {[column_left $column] + $tile_width}]
    set right [expr {$left + $channel}]
    create_blockage -region [list $left $margin_y $right $spine_bottom]
    create_blockage -region [list $left $spine_top $right [expr {$margin_y + $core_height}]]
}

# Unit guides
# The intake goes to the west end, the return intake and the merge to the
# east end, and each column's crossbar registers to the spine between its
# two tiles. Units are found by their instance names.
proc unit_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^($pattern)\[./\]" [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] == 0} {
        error "no cells of $pattern"
    }
    return $cells
}
set core_top [expr {$margin_y + $core_height}]
set east_left [expr {$margin_x + $core_width - $end_width}]
fence west [list $margin_x $margin_y [expr {$margin_x + $end_width}] $core_top] [unit_cells u_intake]
fence east [list $east_left $margin_y [expr {$margin_x + $core_width}] $core_top] [unit_cells {u_ret_intake|u_merge}]
for {set column 0} {$column < 4} {incr column} {
    set left [column_left $column]
    fence column$column [list $left $spine_bottom [expr {$left + $tile_width}] $spine_top] \
        [unit_cells "u_quad_xbar$column|u_ret_xbar$column"]
}

# Pins
# Rasterizer slots and scan inputs enter on the west edge, returns,
# survivors and scan outputs on the east edge. Clocks come from the south:
# clk in the middle with rst_n and scan_en beside it, and scan_clk<c> under
# column c. South pins run on M7 because they sit over the lower tiles.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [expr {$middle - 1.28}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M7 -location [list [expr {$middle + 1.28}] 0] -force_to_die_boundary
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[column_left $column] + $tile_width / 2}]
    place_pin -pin_name scan_clk$column -layer M7 -location [list $x 0] -force_to_die_boundary
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set_io_pin_constraint -pin_names [port_names {rast0_* rast1_* scan_in*}] -region left:*
set_io_pin_constraint -pin_names [port_names {ret0_* ret1_* surv0_* surv1_* scan_out*}] -region right:*
foreach group {rast0_* rast1_* ret0_* ret1_* surv0_* surv1_*} {
    set_io_pin_constraint -pin_names [port_names $group] -group
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Taps
# Rows survive only in the spine and the two ends, where taps go every
# 25 um as in the tile.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

write_db $results/1_floorplan.odb
