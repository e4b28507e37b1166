# Top power grid: rails and straps to M7 over the cells, M8 and M9 mesh, bumps

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_scan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Straps
# The top's share of the drop is 1.9% of the rail (12 mV at 0.63 V), from
# the bumps to the cells and to the tiles' M6 pins. At 2 W/mm2 a VDD bump,
# one per 5,700 um2, feeds 18 mA.
#   spreading from a 16 um pad through the M8 and M9 mesh (both directions
#   1.6 um at 8 um, 0.9 ohm a square together) out to 43 um: 3.1 mV
#   M7 straps of 0.544 um (0.74 ohm/um) at 10.24 um between M8 feeds: 0.2 mV
#   the tiles' own M6 pins between M7 straps: 0.5 mV
#   via stacks, several cuts at each crossing: 0.3 mV
# That is 4.1 mV, 0.65% of 0.63 V. The margin to 1.9% covers the pad model
# and uneven power, which the grid analysis at sign-off settles.
# M6 straps stay sparse in the spine, whose bus wires run on M4 and M6.
# The first routed tops read their worst drop, 2.1% and more, along the
# dense spine and at its ends. M5, of whose tracks the top's signals use
# 4%, therefore runs at 4.32 um as in the tile, which shortens the rails
# between straps.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08 -spacing 2.04
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 17.28 -offset 4.32 -spacing 8.352
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.24 -offset 2.56 -spacing 4.576
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 2.0 -spacing 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0 -spacing 2.4

# Vias above M6 keep to the deck's cut spacing (V6 and V7 0.045 um, V8
# 0.057 um), which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# Tiles
# The M7 straps cross every tile and join its M6 pins. The grid makes no
# pins of its own, since the supplies enter at the bumps alone.
set tile_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tile_masters [[$inst getMaster] getName]
    }
}
set tile_masters [lsort -unique $tile_masters]
define_pdn_grid -name tiles -macro -cells $tile_masters -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
pdngen -dont_add_pins

# Bumps
# A bump every 50 um over the die, VDD and VSS alternating, centred on the
# die. The grid takes the rows and columns it needs to come within half a
# pitch of every edge, 8 x 4 on this die. With whole pitches inside the die
# alone (7 x 3) the ends of the die, where the intake and the merge sit,
# were 32 um from the last bumps, and the first routed top read 2.2% of
# drop there. Each pad is 16 um square, and its block pins are the pieces
# of its own net's M9 straps under it, so that sign-off feeds each net over
# the pad area. The same feeds go to bumps.toml as points for
# power.sources.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(ceil($die_width / $bump_pitch))}]
set rows [expr {int(ceil($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [[[ord::get_db] getTech] findLayer M9]

proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set sources [dict create VDD {} VSS {}]
set bumps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps($name) [strap_boxes $net $m9]
    set terms($name) [$block findBTerm $name]
    if {$terms($name) eq "NULL"} {
        set terms($name) [odb::dbBTerm_create $net $name]
    }
    $terms($name) setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $terms($name) setIoType INOUT
}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        lappend bumps [list $name $x $y]
        set left [ord::microns_to_dbu [expr {$x - $pad / 2}]]
        set right [ord::microns_to_dbu [expr {$x + $pad / 2}]]
        set bottom [ord::microns_to_dbu [expr {$y - $pad / 2}]]
        set top [ord::microns_to_dbu [expr {$y + $pad / 2}]]
        set pieces 0
        foreach box $straps($name) {
            lassign $box strap_left strap_bottom strap_right strap_top
            set piece_left [expr {max($left, $strap_left)}]
            set piece_right [expr {min($right, $strap_right)}]
            if {$piece_left >= $piece_right || $strap_bottom > $bottom || $strap_top < $top} {
                continue
            }
            set pin [odb::dbBPin_create $terms($name)]
            odb::dbBox_create $pin $m9 $piece_left $bottom $piece_right $top
            $pin setPlacementStatus FIRM
            set middle [ord::dbu_to_microns [expr {($piece_left + $piece_right) / 2}]]
            foreach offset [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
                dict lappend sources $name [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
            }
            incr pieces
        }
        if {$pieces == 0} {
            error [format "bump %s at %.1f %.1f has no %s strap under it" $name $x $y $name]
        }
    }
}

set channel [open $results/bumps.toml w]
puts $channel "# Bumps of $design: [llength $bumps] pads of $pad um on a $bump_pitch um grid, fed on M9"
puts $channel "# [join [lmap bump $bumps {format {%s %.1f %.1f} {*}$bump}] {, }]"
puts $channel "\[power\]"
foreach name {VDD VSS} {
    puts $channel "sources.$name = \[\n    [join [dict get $sources $name] ",\n    "]\n\]"
}
close $channel
puts "Bumps: [llength $bumps] on a $columns x $rows grid"

write_db $results/3_pdn.odb
