# Floorplan and scan targets of both levels, on their newest databases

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

# Newest database of a level, unless a stage is named
# A later stage counts only while it is newer than the one before it, so
# that a database left over from an earlier layout is not judged.
proc newest_stage {folder {named ""}} {
    if {$named ne ""} {
        return [expr {[file exists $folder/$named.odb] ? $named : ""}]
    }
    set chosen ""
    set time 0
    foreach stage {5_place 6_cts 7_grt 8_route 8_eco 8_spares 9_final} {
        set path $folder/$stage.odb
        if {![file exists $path] || [file mtime $path] < $time} {
            break
        }
        set chosen $stage
        set time [file mtime $path]
    }
    return $chosen
}

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc level_name {number} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] == $number && [$layer getType] eq "ROUTING"} {
            return [$layer getName]
        }
    }
    return "level $number"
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

# Highest routing level of the wires of signal nets, routed and special,
# with the name of a net that reaches it
proc highest_signal_wire {} {
    set highest 0
    set example ""
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set levels {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                lappend levels [[$box getTechLayer] getRoutingLevel]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set operation [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$operation == $::odb::dbWireDecoder_TECH_VIA} {
                    lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
                } elseif {$operation == $::odb::dbWireDecoder_VIA} {
                    lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
                } elseif {$operation in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
                    lappend levels [[$decoder getLayer] getRoutingLevel]
                }
            }
        }
        if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > $highest} {
            set highest [tcl::mathfunc::max {*}$levels]
            set example [$net getName]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [list $highest $example]
}

# Routing layers
# A routed database is judged by its wires. Before routing only the
# layer setting of the block and its pins can be judged.
proc check_layers {level stage highest setting} {
    set block [ord::get_db_block]
    set limit [layer_number $highest]
    if {$stage in {8_route 8_eco 9_final}} {
        lassign [highest_signal_wire] wire_level net
        check {$wire_level > 0 && $wire_level <= $limit && [highest_signal_pin] <= $limit} \
            "$level routing layers: signal routes up to [level_name $wire_level][expr {$net ne "" ? " ($net)" : ""}], pins up to [level_name [highest_signal_pin]] (at most $highest, $stage)"
    } else {
        check {[$block getMaxRoutingLayer] == $limit && $setting eq $highest && [highest_signal_pin] <= $limit} \
            "$level routing layers: not routed yet, setting $setting, block up to [level_name [$block getMaxRoutingLayer]], pins up to [level_name [highest_signal_pin]] (at most $highest, $stage)"
    }
}

# SLVT share of the cells, taps and fill left out
proc check_slvt {level} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
                || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            continue
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    check {$cells > 0 && $share <= 32.0} [format "%s SLVT share: %.1f%% of %d cells (at most 32%%)" $level $share $cells]
}

# Placed cells of the level's own, taps, fill and blocks left out
proc core_cells {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr cells
    }
    return $cells
}

# Scan chains
# Each chain is traced back from its scan_out port to a scan_in port,
# through scan flops (SI), lockup latches (D), blocks (scan_in of the same
# index) and any buffer or inverter that repairs put in. Forward tracing
# cannot tell the next scan input among a flop's functional loads.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Lockup latches are DLLx1, open while the clock is low. Timing repair may
# size one up, which keeps its function, so every drive of DLL counts.
proc is_latch {inst} {
    return [regexp {^DLLx[0-9]+_} [[$inst getMaster] getName]]
}

# Chain elements from scan_in to scan_out, each {kind instance index},
# with the fault that stopped the trace, if any
proc trace_chain {scan_out} {
    set elements {}
    set net [$scan_out getNet]
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return [list "" {} "[$scan_out getName] meets an unconnected pin"]
        }
        if {[dict exists $seen [$net getName]]} {
            return [list "" {} "[$scan_out getName] runs in a loop"]
        }
        dict set seen [$net getName] 1
        set source [driver $net]
        if {$source eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [list [$port getName] [lreverse $elements] ""]
                }
            }
            return [list "" {} "[$scan_out getName] meets the undriven net [$net getName]"]
        }
        set inst [$source getInst]
        set pin [[$source getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
                return [list "" {} "[$scan_out getName] leaves [$inst getName] at $pin"]
            }
            lappend elements [list block $inst $index]
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[is_scan_flop $inst]} {
            lappend elements [list flop $inst ""]
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_latch $inst]} {
            lappend elements [list latch $inst ""]
            set net [[$inst findITerm D] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return [list "" {} "[$scan_out getName] passes [$inst getName] ([[$inst getMaster] getName]), no scan cell or buffer"]
            }
            lappend elements [list buffer $inst ""]
            set net [[lindex $inputs 0] getNet]
        }
    }
}

proc scan_outputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Clock of a clock pin
# The pin is followed back through the tree and the clock gates. The output
# of u_clock_or<c> gives "column c", and a port gives its own name.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        set source [driver $net]
        if {$source eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$source getInst]
        if {[regexp {^u_clock_or([0-9]+)[./]} [$inst getName] -> column]} {
            return "column $column"
        }
        set next "NULL"
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# A chain is stitched once some scan input is driven by anything but a tie
proc stitched {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set source [driver $net]
        if {[llength [$net getBTerms]] > 0 || ($source ne "" && ![string match TIE* [[[$source getInst] getMaster] getName]])} {
            return 1
        }
    }
    return 0
}

proc spread {values} {
    set sorted [lsort -integer $values]
    return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Tile chains
# There must be eight, within one flop of each other, and each must end in
# a lockup latch on the tile clock. The chains that do are kept for the
# top's phase crossings.
proc check_tile_chains {} {
    if {![stitched]} {
        item FAIL "tile scan chains: not stitched, every scan input is tied low"
        item FAIL "tile lockup latches: no chains"
        return
    }
    set lengths {}
    set faults {}
    set latched 0
    set masters [dict create]
    foreach scan_out [scan_outputs] {
        lassign [trace_chain $scan_out] scan_in elements fault
        regexp {\[(\d+)\]} [$scan_out getName] -> index
        if {$fault ne ""} {
            lappend faults $fault
            continue
        }
        if {$scan_in ne "scan_in\[$index\]"} {
            lappend faults "[$scan_out getName] starts at $scan_in"
        }
        set clocked [lsearch -all -inline -not -index 0 $elements buffer]
        lappend lengths [llength [lsearch -all -index 0 $clocked flop]]
        set last [lindex $clocked end]
        set latches [lsearch -all -index 0 $clocked latch]
        if {[llength $latches] == 1 && [lindex $last 0] eq "latch"
                && [clock_source [[lindex $last 1] findITerm CLK]] eq "clk"} {
            incr latched
            dict set ::tile_latches $index [[lindex $last 1] getName]
            dict incr masters [regsub {_ASAP7.*} [[[lindex $last 1] getMaster] getName] {}]
        } else {
            lappend faults "[$scan_out getName] does not end in one DLL latch on clk"
        }
    }
    set count [llength [scan_outputs]]
    set detail [expr {[llength $faults] ? ", [join [lrange $faults 0 2] {, }]" : ""}]
    if {[llength $lengths] == 0} {
        item FAIL "tile scan chain balance: no chain traced$detail"
    } else {
        set sorted [lsort -integer $lengths]
        check {[llength $lengths] == 8 && $count == 8 && [spread $lengths] <= 1} \
            "tile scan chain balance: [llength $lengths] of $count chains traced, [lindex $sorted 0] to [lindex $sorted end] flops (8 chains within one)"
    }
    check {$count == 8 && $latched == $count && [llength $faults] == 0} \
        "tile lockup latches: $latched of $count chains end in a latch open while clk is low ([join [lmap {master number} $masters {list $number $master}] {, }])$detail"
}

# Top chains
# There must be sixteen, with the top's flops of each column shared among
# them within one. A chain may change clock only to the next column, and
# only behind a lockup latch on the earlier column's clock, which is the
# end of a tile's chain or a latch at the top.
proc column_of {inst pin} {
    set clock [clock_source [$inst findITerm $pin]]
    return [expr {[regexp {^column (\d+)$} $clock -> column] ? $column : ""}]
}

proc check_top_chains {} {
    if {![stitched]} {
        item FAIL "top scan chains: not stitched, every scan input is tied low"
        item FAIL "top phase crossings: no chains"
        return
    }
    set faults {}
    set counts [dict create]
    set blocks {}
    set crossings 0
    set bad_crossings {}
    set traced 0
    foreach scan_out [scan_outputs] {
        lassign [trace_chain $scan_out] scan_in elements fault
        if {$fault ne ""} {
            lappend faults $fault
            continue
        }
        incr traced
        set chain [$scan_out getName]
        set previous ""
        foreach element $elements {
            lassign $element kind inst index
            if {$kind eq "buffer"} {
                continue
            }
            set column [column_of $inst [expr {$kind eq "block" ? "clk" : "CLK"}]]
            if {$column eq ""} {
                lappend faults "$chain passes [$inst getName] on no column clock"
                set previous ""
                continue
            }
            if {$kind eq "flop"} {
                dict incr counts "$chain $column"
            }
            if {$previous ne ""} {
                lassign $previous previous_kind previous_inst previous_index previous_column
                if {$column != $previous_column} {
                    incr crossings
                    set latch_before [expr {$previous_kind eq "latch"
                        || ($previous_kind eq "block" && [dict exists $::tile_latches $previous_index])}]
                    if {$column != $previous_column + 1} {
                        lappend bad_crossings "$chain goes from column $previous_column to $column at [$inst getName]"
                    } elseif {!$latch_before} {
                        lappend bad_crossings "$chain enters column $column at [$inst getName] with no lockup latch after [$previous_inst getName]"
                    }
                }
            }
            set previous [list $kind $inst $index $column]
        }
        lappend blocks [llength [lsearch -all -index 0 $elements block]]
    }

    # Balance by column
    set columns [lsort -integer -unique [lmap key [dict keys $counts] {lindex $key 1}]]
    set chains [lmap scan_out [scan_outputs] {$scan_out getName}]
    set worst 0
    set ranges {}
    foreach column $columns {
        set values [lmap chain $chains {expr {[dict exists $counts "$chain $column"] ? [dict get $counts "$chain $column"] : 0}}]
        set worst [expr {max($worst, [spread $values])}]
        set sorted [lsort -integer $values]
        lappend ranges "[lindex $sorted 0]-[lindex $sorted end]"
    }
    set detail [expr {[llength $faults] ? ", [join [lrange $faults 0 2] {, }]" : ""}]
    check {$traced == 16 && [llength $chains] == 16 && [llength $faults] == 0 && $worst <= 1 && [llength [lsort -unique $blocks]] == 1} \
        "top scan chain balance: $traced of [llength $chains] chains traced, top flops by column [join $ranges {, }], [join [lsort -unique $blocks] { or }] tiles a chain (16 chains, each column within one)$detail"
    check {$traced == 16 && [llength $bad_crossings] == 0 && $crossings > 0} \
        "top phase crossings: $crossings, [expr {$crossings - [llength $bad_crossings]}] to the next column behind a lockup latch on the earlier clock[expr {[llength $bad_crossings] ? ", not: [join [lrange $bad_crossings 0 2] {, }]" : ""}]"
}

# Spare cells
# Each module holds these cells in LVT, every input on the module's tie
# net, driven by its own tie cell, every output open, placed fixed and
# dont_touch. Spares go in after the ECO stage, so a database before it
# has none to judge. Spares that a metal-only ECO used are named in
# SPARE_USED and judged for count, master and placement only.
set spare_module {inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    and AND2x2 or OR2x2 aoi AOI21x1 oai OAI21x1 xor XOR2x1 buf BUFx2 flop SDFHx1 tie TIELOx1}

proc check_spares {level stage expected} {
    if {$stage ni {8_spares 9_final}} {
        item SKIP "$level spare cells: not judged on $stage.odb, since they go in after the ECO stage"
        return
    }
    set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
    set block [ord::get_db_block]
    set modules [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number cell]} {
            dict lappend modules $number [list $cell $inst]
        }
    }
    check {[dict size $modules] == $expected} "$level spare modules: [dict size $modules] ($expected)"
    set wrong {}
    set loose {}
    set unfixed {}
    dict for {number cells} $modules {
        set names [lsort [lmap entry $cells {lindex $entry 0}]]
        if {$names ne [lsort [dict keys $::spare_module]]} {
            lappend wrong "spare_$number: cells $names"
            continue
        }
        foreach entry $cells {
            lassign $entry cell inst
            set name [$inst getName]
            if {[[$inst getMaster] getName] ne "[dict get $::spare_module $cell]_ASAP7_75t_L"} {
                lappend wrong "$name is [[$inst getMaster] getName]"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend unfixed "$name [string tolower [$inst getPlacementStatus]]"
            }
            if {$name in $used} {
                continue
            }
            if {![$inst isDoNotTouch]} {
                lappend unfixed "$name not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$cell eq "tie"} {
                    if {$net eq "NULL" || [$net getName] ne "spare_${number}_low"} {
                        lappend loose "$name/$pin does not drive spare_${number}_low"
                    }
                } elseif {[$iterm getIoType] eq "INPUT"} {
                    if {$net eq "NULL" || [$net getName] ne "spare_${number}_low"} {
                        lappend loose "$name/$pin is not on spare_${number}_low"
                    }
                } elseif {$net ne "NULL"} {
                    lappend loose "$name/$pin drives [$net getName]"
                }
            }
        }
    }
    check {[llength $wrong] == 0} "$level spare masters[expr {[llength $wrong] ? ": [llength $wrong] wrong, such as [lindex $wrong 0]" : ", 14 LVT cells a module"}]"
    check {[llength $loose] == 0} "$level spare tie-off[expr {[llength $loose] ? ": [llength $loose] pins, such as [lindex $loose 0]" : ", inputs on the module's tie net and outputs open"}]"
    check {[llength $unfixed] == 0} "$level spare placement[expr {[llength $unfixed] ? ": [llength $unfixed] cells, such as [lindex $unfixed 0]" : ", fixed and dont_touch"}]"
}

# Tile
set tile_dir $::env(TILE_DIR)
set top_dir $::env(TOP_DIR)
set ::tile_latches [dict create]

if {[open_database $tile_dir/2_scan.odb]} {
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
    check {abs($utilization - 58.0) <= 1.0 && abs($::env(TILE_UTILIZATION) - 0.58) < 1e-6} \
        [format "tile utilization at start: %.1f%% after the scan swap, setting %s (58%% within 1 point)" $utilization $::env(TILE_UTILIZATION)]
}

set stage [newest_stage $tile_dir [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : ""}]]
if {$stage eq ""} {
    item FAIL "tile: no placed database in $tile_dir[expr {[info exists ::env(TILE_STAGE)] ? " named $::env(TILE_STAGE)" : ""}]"
} elseif {[open_database $tile_dir/$stage.odb]} {
    puts "tile judged on $stage.odb"
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check {abs($aspect - 1.0) <= 0.02} [format "tile outline: %.3f x %.3f um (square)" [microns [$die dx]] [microns [$die dy]]]
    check_edge tile "every signal on the spine edge" {.} south
    check_layers tile $stage M6 $::env(TILE_MAX_LAYER)
    check {[supply_pin_layers] eq "M6"} "tile power pins on [join [supply_pin_layers] {, }] (M6)"
    check_slvt tile
    check_tile_chains
    check_spares tile $stage [expr {[info exists ::env(TILE_SPARE_MODULES)] ? $::env(TILE_SPARE_MODULES) : 16}]
}

# Top
# CI places only the tile, and then names no top folder.
if {$top_dir eq ""} {
    item SKIP "top: not placed in this run, so its pins, orientation, channels, layers and chains are not judged"
    set stage none
} else {
    set stage [newest_stage $top_dir [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : ""}]]
}
if {$stage eq "none"} {
} elseif {$stage eq ""} {
    item FAIL "top: no placed database in $top_dir[expr {[info exists ::env(TOP_STAGE)] ? " named $::env(TOP_STAGE)" : ""}]"
} elseif {[open_database $top_dir/$stage.odb]} {
    puts "top judged on $stage.odb"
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

    check_layers top $stage M7 $::env(TOP_MAX_LAYER)
    set supply_layers [supply_pin_layers]
    check {$supply_layers eq "M9"} "top supply pins on [join $supply_layers {, }] (M9, under the bumps)"
    check_slvt top
    set cells [core_cells]
    check {$cells > 0 && $cells <= 20000} [format "top placed cells: %d of its own (at most 20,000)" $cells]
    check_top_chains
    check_spares top $stage [expr {[info exists ::env(TOP_SPARE_MODULES)] ? $::env(TOP_SPARE_MODULES) : 24}]
}

puts [expr {$failures == 0 ? "Floorplan checks passed" : "Floorplan checks: $failures failed"}]
exit [expr {$failures > 0}]
