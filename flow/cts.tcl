# Clock tree, then timing repair against the built tree

source [file join [file dirname [info script]] common.tcl]

set modes {func shift}
load_checkpoint 5_place $modes {estimate_parasitics -placement}

# Column clocks
# At the top each column's OR gate goes to the middle of the column's
# stretch of spine, between the clock pins of its two tiles, where the
# column's loads are centred. Placement pulls it towards its clock pins on
# the die edge.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_clock_or([0-9]+)[./]} [$inst getName] -> column]} {
        continue
    }
    set pins {}
    foreach tile [list u_tile$column u_tile[expr {$column + 4}]] {
        set box [[[$block findInst $tile] findITerm clk] getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
    set y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    puts [format "Column %d clock OR %s at %.2f %.2f" $column [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr moved
}
if {$moved > 0} {
    detailed_placement
}

# Tree
# At the top the tile clock pins are sinks with the latency of the tile's
# own tree, from the clock tree paths of its timing model. The tree
# builder balances the top's registers against the tiles' registers behind
# those pins, so a crossbar register and the tile register it feeds see
# one edge.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_ARGS)

# Constraints on the built tree
set ::clock_tree_built 1
read_modes $modes {estimate_parasitics -placement}

# Repairs
# Setup first, then hold at every scene. Shift is timed beside func, so
# that the scan paths from flop to flop get their hold buffers and
# scan_en its setup.
set before [cell_masters]
repair_design
set after_design [cell_masters]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(CTS_SETUP_ARGS)
set after_setup [cell_masters]
repair_hold
set after [cell_masters]
set routing "\n== Repair changes\n[change_table [list design $before $after_design setup $after_design $after_setup hold $after_setup $after]]"
detailed_placement
check_placement -verbose

set stage 6_cts
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
source [file join [file dirname [info script]] report.tcl]
