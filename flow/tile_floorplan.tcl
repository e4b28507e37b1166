# Tile floorplan: outline, pins, bank stripes and taps

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_layer_values
set block [ord::get_db_block]

# Outline
# The core was sized at RTL freeze to hold the synthesized cells, grown by
# the scan swap and by one lockup latch a chain, at the starting
# utilization, rounded up to whole rows and placement steps. It stays at
# that size (TILE_CORE_SIZE), because the top's die and channels are built
# around it. The utilization that the present netlist gives in it is logged,
# and the floorplan check holds it to the target.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_master $master]
    if {$twin ne ""} {
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}
set chains [llength [get_ports scan_out*]]
set latch [[ord::get_db] findMaster $::env(LOCKUP_LATCH_CELL)]
set scan_growth [expr {$scan_growth + $chains * [master_area $latch]}]
set step [placement_step]
set row [row_height]
lassign $::env(TILE_CORE_SIZE) core_width core_height
if {abs($core_width / $step - round($core_width / $step)) > 1e-6 || abs($core_height / $row - round($core_height / $row)) > 1e-6} {
    error "TILE_CORE_SIZE $core_width x $core_height is not a whole number of placement steps and rows"
}
puts [format "Outline: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um at %.1f%%" \
    $cell_area $scan_growth $core_width $core_height \
    [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

# A margin of one step and two rows keeps the cells off the pins
set margin_x $step
set margin_y [expr {2 * $row}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pins
# Every pin is on the south edge, which faces the spine in both rows. The
# groups run west to east, each over a stretch of the edge in proportion
# to its pin count, and clk with rst takes the middle.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst -layer M5 -location [list [expr {$middle + 0.48}] 0] -force_to_die_boundary

set groups [list \
    [get_ports {quad_*}] \
    [get_ports {ret_*}] \
    [get_ports {res_*}] \
    [get_ports {scan_*}]]
set pin_count 0
foreach ports $groups {
    incr pin_count [llength $ports]
}
set edge_margin 2.0
set stretch [expr {($die_width - 2 * $edge_margin) / $pin_count}]
set start $edge_margin
foreach ports $groups {
    set end [expr {$start + $stretch * [llength $ports]}]
    set names [lmap port $ports {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
    set start $end
}
place_pins -ver_layers {M3 M5} -hor_layers {M4} -min_distance 2 -min_distance_in_tracks

# Strip and bank stripes
# The input stages, gather and survivor queue take a strip along the pin
# edge, sized by their own cell area. Above it each bank gets a quarter of
# the width in a fence, so that its broadcast runs straight up its stripe.
# The strip is what the fences leave. Global placement starts inside the
# fences and then releases them.
set bank_cells [dict create]
set strip_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_bank([0-9]+)[./]} [$inst getName] -> bank]} {
        dict lappend bank_cells $bank $inst
    } else {
        set strip_area [expr {$strip_area + [master_area [$inst getMaster]]}]
    }
}
set banks [lsort -integer [dict keys $bank_cells]]
if {$banks ne {0 1 2 3}} {
    error "expected the banks u_bank0 to u_bank3, found: $banks"
}
set grown_utilization [expr {($cell_area + $scan_growth) / ($core_width * $core_height)}]
set strip_height [snap_up [expr {$strip_area / $grown_utilization / $core_width}] $row]
set stripe_bottom [expr {$margin_y + $strip_height}]
set stripe_top [expr {$margin_y + $core_height}]
set site_width [ord::dbu_to_microns [[placement_site] getWidth]]
puts [format "Strip: %.1f um2 of cells, %.3f um high" $strip_area $strip_height]

foreach bank $banks {
    set left [expr {$margin_x + [snap [expr {$core_width * $bank / 4.0}] $site_width]}]
    set right [expr {$margin_x + [snap [expr {$core_width * ($bank + 1) / 4.0}] $site_width]}]
    fence bank$bank [list $left $stripe_bottom $right $stripe_top] [dict get $bank_cells $bank]
}

# Taps
# A tap every 25 um in each row, staggered by row, keeps every cell well
# within the kit's 30 um of a tap on both of its wells.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

write_db $results/1_floorplan.odb
