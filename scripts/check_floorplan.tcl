# Floorplan and scan targets, checked on the placed databases of both levels

set failures 0

proc item {verdict text} {
    puts [format "%-4s %s" $verdict $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc check {condition text} {
    item [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $text
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc open_database {path} {
    if {[ord::db_has_tech]} {
        ord::clear
    }
    if {![file exists $path]} {
        item FAIL "database $path is missing"
        return 0
    }
    read_db $path
    return 1
}

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Edge of the die that a pin sits on
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                lappend edges south
            } elseif {[$box yMax] == [$die yMax]} {
                lappend edges north
            } elseif {[$box xMin] == [$die xMin]} {
                lappend edges west
            } elseif {[$box xMax] == [$die xMax]} {
                lappend edges east
            } else {
                lappend edges inside
            }
        }
    }
    return [lsort -unique $edges]
}

# Pins whose edge is not the expected one, for ports matching a pattern
proc pins_off_edge {pattern edge} {
    set wrong {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
            continue
        }
        incr count
        if {[pin_edge $bterm] ne $edge} {
            lappend wrong "[$bterm getName] ([pin_edge $bterm])"
        }
    }
    return [list $count $wrong]
}

proc check_edge {level what pattern edge} {
    lassign [pins_off_edge $pattern $edge] count wrong
    if {$count == 0} {
        item FAIL "$level pins, $what: no port matches"
    } else {
        check {[llength $wrong] == 0} "$level pins, $what: $count on the $edge edge[expr {[llength $wrong] ? ", not: [join [lrange $wrong 0 4] {, }]" : ""}]"
    }
}

# Highest layer of any signal pin
proc highest_signal_pin {} {
    set highest 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    return $highest
}

proc supply_pin_layers {} {
    set layers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

# SLVT share of the cells, taps left out
proc check_slvt {level} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            continue
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    check {$share <= 32.0} [format "%s SLVT share: %.1f%% of %d cells (at most 32%%)" $level $share $cells]
}

# Scan chains
# A chain is stitched once some scan input is driven by anything but a tie
# cell. Each chain is then followed from its scan_in port through flops,
# buffers, lockup latches and blocks to a scan_out port.
proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc stitched {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# Flops and blocks met along one chain, from the net after its scan_in
proc follow_chain {net} {
    set flops 0
    set blocks 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                return [list $flops $blocks [$bterm getName]]
            }
        }
        set next "NULL"
        set passes {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                incr flops
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                incr blocks
                set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
                break
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    lappend outputs $other
                }
            }
            if {[llength $outputs] == 1 && ![is_scan_flop $inst]} {
                lappend passes [[lindex $outputs 0] getNet]
            }
        }
        if {$next eq "NULL" && [llength $passes] == 1} {
            set next [lindex $passes 0]
        }
        set net $next
    }
    return [list $flops $blocks ""]
}

proc check_chains {level} {
    if {![stitched]} {
        item SKIP "$level scan chain balance: chains are not stitched yet, every scan input is tied low"
        return
    }
    set lengths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
            lassign [follow_chain [$bterm getNet]] flops blocks end
            if {$end eq ""} {
                item FAIL "$level scan chain from [$bterm getName] reaches no scan output"
                continue
            }
            lappend lengths [list $flops $blocks]
        }
    }
    if {[llength $lengths] == 0} {
        item FAIL "$level scan chains: no chain found"
        return
    }
    set flop_counts [lsort -integer [lmap length $lengths {lindex $length 0}]]
    set block_counts [lsort -unique [lmap length $lengths {lindex $length 1}]]
    set spread [expr {[lindex $flop_counts end] - [lindex $flop_counts 0]}]
    check {$spread <= 1 && [llength $block_counts] == 1} \
        "$level scan chain balance: [llength $lengths] chains of [lindex $flop_counts 0] to [lindex $flop_counts end] flops, crossing [join $block_counts { or }] blocks"
}

# Tile
if {[open_database $::env(TILE_DIR)/2_scan.odb]} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    check {abs($utilization - 58.0) <= 1.0} [format "tile utilization at start: %.1f%% after the scan swap (58%% within 1 point)" $utilization]
    check {abs($::env(TILE_UTILIZATION) - 0.58) < 1e-6} "tile utilization setting: $::env(TILE_UTILIZATION)"
}

if {[open_database $::env(TILE_DIR)/5_place.odb]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check {abs($aspect - 1.0) <= 0.02} [format "tile outline: %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
    check_edge tile "every signal" {.} south
    set top_layer [layer_number M6]
    check {[$block getMaxRoutingLayer] == $top_layer && $::env(TILE_MAX_LAYER) eq "M6"} \
        "tile routing top layer: level [$block getMaxRoutingLayer], setting $::env(TILE_MAX_LAYER) (M6)"
    check {[highest_signal_pin] <= $top_layer} "tile signal pins up to level [highest_signal_pin] (M6)"
    check {[supply_pin_layers] eq "M6"} "tile power pins on [supply_pin_layers] (M6)"
    check_slvt tile
    check_chains tile
}

# Top
if {[open_database $::env(TOP_DIR)/5_place.odb]} {
    set block [ord::get_db_block]
    check_edge top "rasterizer slots and scan inputs" {^(rast[01]_|scan_in)} west
    check_edge top "returns, survivors and scan outputs" {^(ret[01]_|surv[01]_|scan_out)} east
    check_edge top "clocks, reset and scan enable" {^(clk|scan_clk[0-3]|rst_n|scan_en)$} south

    # Tiles: upper row R0 west to east, lower row MX under it
    set boxes {}
    for {set index 0} {$index < 8} {incr index} {
        set tile [$block findInst u_tile$index]
        if {$tile eq "NULL"} {
            item FAIL "top tile u_tile$index is missing"
            continue
        }
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        set orient [$tile getOrient]
        check {$orient eq $expected && [$tile isFixed]} "top u_tile$index orientation $orient ($expected), [string tolower [$tile getPlacementStatus]]"
        set box [$tile getBBox]
        dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict size $boxes] == 8} {
        set widest 0
        set ordered 1
        foreach row {{0 1 2 3} {4 5 6 7}} {
            foreach west [lrange $row 0 2] east [lrange $row 1 3] {
                lassign [dict get $boxes $west] - west_bottom west_right
                lassign [dict get $boxes $east] east_left east_bottom
                set widest [expr {max($widest, $east_left - $west_right)}]
                if {$east_left <= $west_right || $east_bottom != $west_bottom} {
                    set ordered 0
                }
            }
        }
        if {[lindex [dict get $boxes 4] 3] > [lindex [dict get $boxes 0] 1]} {
            set ordered 0
        }
        check {$ordered} "top tile rows: u_tile0 to u_tile3 west to east above u_tile4 to u_tile7"
        check {[microns $widest] <= 12.0} [format "top channels between tiles: widest %.3f um (at most 12)" [microns $widest]]

        # Channels keep no cells
        set intruders {}
        foreach row {{0 1 2 3} {4 5 6 7}} {
            foreach west [lrange $row 0 2] east [lrange $row 1 3] {
                lassign [dict get $boxes $west] - bottom left
                lassign [dict get $boxes $east] right - - top
                foreach inst [$block getInsts] {
                    set box [$inst getBBox]
                    if {![[$inst getMaster] isBlock] && [$box xMax] > $left && [$box xMin] < $right \
                            && [$box yMax] > $bottom && [$box yMin] < $top} {
                        lappend intruders [$inst getName]
                    }
                }
            }
        }
        check {[llength $intruders] == 0} "top channels free of cells[expr {[llength $intruders] ? ": [llength $intruders] inside, such as [lindex $intruders 0]" : ""}]"
    }

    set top_layer [layer_number M7]
    check {[$block getMaxRoutingLayer] == $top_layer && $::env(TOP_MAX_LAYER) eq "M7"} \
        "top routing top layer: level [$block getMaxRoutingLayer], setting $::env(TOP_MAX_LAYER) (M7)"
    check {[highest_signal_pin] <= $top_layer} "top signal pins up to level [highest_signal_pin] (M7)"

    # M8 and M9 carry supplies only
    set signal_shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                    incr signal_shapes
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [odb::getWireShapes $wire] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
                    incr signal_shapes
                }
            }
        }
    }
    set supply_layers [supply_pin_layers]
    check {$signal_shapes == 0 && $supply_layers eq "M9"} \
        "top M8 and M9: $signal_shapes signal shapes, bump pins on $supply_layers (M9)"
    check_slvt top
    check_chains top
}

puts [expr {$failures == 0 ? "Floorplan checks passed" : "Floorplan checks: $failures failed"}]
exit [expr {$failures > 0}]
