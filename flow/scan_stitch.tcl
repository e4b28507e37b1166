# Scan stitching: chains in placement order, lockup latches at the tile's chain ends

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_gpl
set block [ord::get_db_block]

# Geometry
proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc by_x {a b} {
    return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

proc by_y {a b} {
    return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

# Bands of two rows, each run west to east and east to west in turn
proc serpentine {flops} {
    set band [expr {2 * [[placement_site] getHeight]}]
    set bands [dict create]
    foreach flop $flops {
        lassign [center $flop] x y
        dict lappend bands [expr {$y / $band}] [list $x $flop]
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Reversed where that brings its ends nearer to the pins it joins
proc oriented {order from to} {
    if {[llength $order] < 2} {
        return $order
    }
    set first [center [lindex $order 0]]
    set last [center [lindex $order end]]
    if {[distance $from $last] + [distance $first $to] < [distance $from $first] + [distance $last $to]} {
        return [lreverse $order]
    }
    return $order
}

# Cuts a list into pieces of the given sizes
proc cut {items sizes} {
    set pieces {}
    set start 0
    foreach size $sizes {
        lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $pieces
}

# Netlist edits
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Removes a cell whose outputs drive nothing, then the cells that fed only
# it. The RTL ties scan_out and the tiles' scan_in low through tie cells and
# buffers, which go once the chains take those pins over.
proc sweep {net} {
    if {$net eq "NULL" || [loads $net] > 0} {
        return
    }
    set source [driver $net]
    if {$source eq ""} {
        if {[llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        return
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isBlock]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            return
        }
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr ::swept
    foreach pin_net $outputs {
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
            odb::dbNet_destroy $pin_net
        }
    }
    foreach pin_net [lsort -unique $inputs] {
        sweep $pin_net
    }
}
set swept 0

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        sweep $old
    }
    $iterm connect $net
}

# The net a flop or block pin drives, made where the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_link_[incr ::links]]
        $iterm connect $net
    }
    return $net
}
set links 0

# An output port takes the chain's last net. Its old driver, a tie
# through a buffer, is swept.
proc drive_port {bterm net} {
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {[loads $old] > 1} {
        error "[$bterm getName] shares its net with other loads"
    }
    set source [driver $old]
    $bterm disconnect
    $bterm connect $net
    if {$source ne ""} {
        sweep $old
    } else {
        odb::dbNet_destroy $old
    }
}

proc link_chain {flops net} {
    foreach flop $flops {
        attach [$flop findITerm SI] $net
        set net [output_net [$flop findITerm QN]]
    }
    return $net
}

# Column of a flop
# The column clock comes from u_clock_or<c>, through clock gates and
# any buffer on the way.
proc clock_column {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set hop 0} {$hop < 16} {incr hop} {
        if {$net eq "NULL"} {
            break
        }
        set source [driver $net]
        if {$source eq ""} {
            break
        }
        set inst [$source getInst]
        if {[regexp {^u_clock_or([0-9]+)[./]} [$inst getName] -> column]} {
            return $column
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no column clock found for [$flop getName]"
}

# Chain order file
# Names go out without the database's escapes, as the netlist spells them.
proc json_string {text} {
    return "\"[string map {\\ {} \" \\\"} $text]\""
}

proc json_list {items} {
    return "\[[join [lmap item $items {json_string $item}] {, }]\]"
}

proc flop_names {flops} {
    return [lmap flop $flops {$flop getName}]
}

proc json_chain {chain count_name count segments} {
    set head "\{\"chain\": $chain, \"$count_name\": $count, \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
    return "    $head\n     \"segments\": \[\n      [join $segments ",\n      "]\]\}"
}

# Scan flops
# The scan swap makes every flop an SDFH. The reset synchronizer's flops
# have an asynchronous clear, are no SDFH, and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "no scan flops in $design"
}

# The tie that held the scan inputs until now may go
set tie_low [$block findNet scan_in_tie_low]
if {$tie_low ne "NULL"} {
    $tie_low setDoNotTouch 0
    set tie [$block findInst scan_tie_low]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
    }
}

set chains_json {}
set chain_count [llength [get_ports scan_in*]]

if {$design eq "hsr_tile"} {
    set latch_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH_CELL)]
    set clock_net [[$block findBTerm clk] getNet]

    # Chain regions
    # Each chain takes a vertical stripe with an equal share of the flops,
    # and the stripes go west to east to the chains in the order of their
    # pins along the edge.
    set count [llength $flops]
    set sizes {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend sizes [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
    }
    set stripes [cut [lsort -command by_x $flops] $sizes]
    set pin_order {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set scan_in [center [$block findBTerm "scan_in\[$chain\]"]]
        set scan_out [center [$block findBTerm "scan_out\[$chain\]"]]
        lappend pin_order [list [expr {[lindex $scan_in 0] + [lindex $scan_out 0]}] $chain]
    }
    set pin_order [lmap entry [lsort -integer -index 0 $pin_order] {lindex $entry 1}]

    # Stitching
    # A chain climbs the west half of its stripe and comes down the east
    # half, so that both its ends lie near the pin edge.
    set chain_orders [dict create]
    foreach chain $pin_order stripe $stripes {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set west_size [expr {[llength $stripe] / 2}]
        set halves [cut [lsort -command by_x $stripe] [list $west_size [expr {[llength $stripe] - $west_size}]]]
        set order [concat \
            [serpentine [lindex $halves 0]] \
            [lreverse [serpentine [lindex $halves 1]]]]
        set order [oriented $order [center $scan_in] [center $scan_out]]
        set net [link_chain $order [$scan_in getNet]]

        # Lockup latch
        # It passes the chain's last bit while the tile clock is low and
        # holds it for 2 ns after the edge, so the next column, clocked
        # 1 ns later, still takes the old bit.
        set latch [odb::dbInst_create $block $latch_master scan_lockup$chain]
        lassign [[lindex $order end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        set latch_out [odb::dbNet_create $block scan_lockup${chain}_q]
        [$latch findITerm Q] connect $latch_out
        drive_port $scan_out $latch_out

        dict set chain_orders $chain $order
        puts [format "Chain %d: %d flops, lockup latch %s" $chain [llength $order] [$latch getName]]
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [dict get $chain_orders $chain]
        lappend chains_json [json_chain $chain length [llength $order] [list \
            "{\"kind\": \"flops\", \"clock\": \"clk\", \"flops\": [json_list [flop_names $order]]}" \
            "{\"kind\": \"latch\", \"clock\": \"clk\", \"cell\": \"scan_lockup$chain\"}"]]
    }
} else {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [clock_column $flop] $flop
    }
    set column_count [dict size $columns]
    set row_chains [expr {$chain_count / 2}]

    # Shares
    # Each column's flops are shared over the chains within one, and a
    # column's spare flops go to the chains with the fewest top flops so
    # far, so the chains also end within one at this level.
    set totals [lrepeat $chain_count 0]

    set segments [dict create]
    for {set column 0} {$column < $column_count} {incr column} {
        set members [dict get $columns $column]
        set count [llength $members]
        set shares [lrepeat $chain_count [expr {$count / $chain_count}]]
        set ranking {}
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            lappend ranking [list [lindex $totals $chain] $chain]
        }
        set ranking [lsort -integer -index 0 [lsort -integer -index 1 $ranking]]
        foreach entry [lrange $ranking 0 [expr {$count % $chain_count - 1}]] {
            set chain [lindex $entry 1]
            lset shares $chain [expr {[lindex $shares $chain] + 1}]
        }
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            lset totals $chain [expr {[lindex $totals $chain] + [lindex $shares $chain]}]
        }

        # Upper chains take the column's northern flops, lower chains the
        # southern ones, and each row's share is cut west to east in the
        # order of the tile pins it leads to.
        set upper_size [tcl::mathop::+ {*}[lrange $shares 0 [expr {$row_chains - 1}]]]
        set by_height [lreverse [lsort -command by_y $members]]
        set rows [cut $by_height [list $upper_size [expr {$count - $upper_size}]]]
        foreach row {0 1} {
            set tile [$block findInst u_tile[expr {$column + $column_count * $row}]]
            set pin_order {}
            for {set chain [expr {$row_chains * $row}]} {$chain < $row_chains * ($row + 1)} {incr chain} {
                set pin [center [$tile findITerm "scan_in\[[expr {$chain % $row_chains}]\]"]]
                lappend pin_order [list [lindex $pin 0] $chain]
            }
            set pin_order [lmap entry [lsort -integer -index 0 $pin_order] {lindex $entry 1}]
            set row_shares [lmap chain $pin_order {lindex $shares $chain}]
            set groups [cut [lsort -command by_x [lindex $rows $row]] $row_shares]
            foreach chain $pin_order group $groups {
                dict set segments $chain $column $group
            }
        }
    }

    # Stitching
    # Chain i runs scan_in[i], column 0's flops, the column 0 tile, column
    # 1's flops and so on to scan_out[i]. It changes phase only at a tile's
    # lockup latch, from column c to c + 1.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set row [expr {$chain / $row_chains}]
        set tile_chain [expr {$chain % $row_chains}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        set from [center $scan_in]
        set json_segments {}
        for {set column 0} {$column < $column_count} {incr column} {
            set tile [$block findInst u_tile[expr {$column + $column_count * $row}]]
            set tile_in [$tile findITerm "scan_in\[$tile_chain\]"]
            set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]
            set order [oriented [serpentine [dict get $segments $chain $column]] $from [center $tile_in]]
            set net [link_chain $order $net]
            attach $tile_in $net
            set net [output_net $tile_out]
            set from [center $tile_out]
            lappend json_segments \
                "{\"kind\": \"flops\", \"column\": $column, \"clock\": \"scan_clk$column\", \"flops\": [json_list [flop_names $order]]}" \
                "{\"kind\": \"tile\", \"column\": $column, \"instance\": \"[$tile getName]\", \"chain\": $tile_chain}"
        }
        drive_port [$block findBTerm "scan_out\[$chain\]"] $net
        lappend chains_json [json_chain $chain top_flops [lindex $totals $chain] $json_segments]
        set counts [lmap column [lsort -integer [dict keys [dict get $segments $chain]]] {llength [dict get $segments $chain $column]}]
        puts "Chain $chain: [join $counts { + }] top flops"
    }
}

# Leftovers of the tie
set tie_low [$block findNet scan_in_tie_low]
if {$tie_low ne "NULL" && [loads $tie_low] == 0} {
    sweep $tie_low
}
foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_in_tie_low"} {
        error "[$flop getName] is left out of the chains"
    }
}
puts "Stitched [llength $flops] flops into $chain_count chains, $swept tie and buffer cells removed"

# Chain order for the description and the flush
set file [open $results/chains.json w]
puts $file "{\"design\": \"$design\", \"chains\": \["
puts $file [join $chains_json ",\n"]
puts $file "\]}"
close $file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $results/4_stitch.odb
write_def $results/4_stitch.def
write_verilog $results/4_stitch.v
