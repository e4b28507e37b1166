# Tile power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap pitch
# The tile's share of the drop is 0.5% of the rail, fed at its M6 pins.
# At 2 W/mm2 and 0.63 V the tile draws 3.2 uA/um2. A strap that feeds a
# strip of width p with distributed current drops J p r L^2 / 8 over the
# span L between its own feeds. With both nets at a pitch of 4.32 um on M5
# and M6:
#   M5 straps of 0.12 um (3.9 ohm/um) between M6 straps: 0.13 mV
#   M1 and M2 rails in parallel (28 ohm/um) between M5 straps: 0.1 mV
#   one V2 to V4 stack (46 ohm) at each rail crossing, 7.5 uA: 0.35 mV
# That is about 0.6 mV, 0.1% of 0.63 V, and leaves room for hot spots of
# several times the average density. The first routed tile, with both
# layers at 8.64 um, read 0.55% in sign-off. With M5 at 4.32 um the spread
# workload passed, but the hot-column run (one quad and one return every
# cycle, 8.6 mW) read 0.56% in the two bottom rows, which lay below the
# first M6 strap of VDD and were fed from one side only. M6 now runs at
# 4.32 um too, so every row is within 2.2 um of an M6 strap of each net.
# The straps take about 9% of the M5 tracks and 8% of M6.
set pitch 4.32
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - 0.12}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - 0.288}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $results/3_pdn.odb
