# Metal-only ECO prebin on the routed top: the flag origin_valid from spare cells

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
set base $::env(ECO_BASE_DB)
set segments_file $::env(ECO_SEGMENTS)
read_db $base
set_layer_values
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
    puts stderr "Error: $message"
    exit 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Span of a net's pins, half the perimeter of their box
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Nets changed by the ECO, for rerouting and the record
set changed_nets [dict create]
proc mark {net} {
    dict set ::changed_nets [$net getName] $net
}

# Functional loads of a register's output
# The head's in-bin bit goes through buffers to the issue logic and, on
# one of them, to the scan input of the next flop in its chain. The gate
# goes in front of the issue logic only, so each net with such loads is
# listed with them.
proc functional_loads {net} {
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend groups {*}[functional_loads [$output getNet]]
                }
            }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 0} {
        lappend groups [list $net $loads]
    }
    return $groups
}

# Spare cells
# The nearest free spare of a master to a point. A used spare is taken off
# its tie net pin by pin as it is connected.
set used {}
proc take_spare {base point} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || $name in $::used} {
            continue
        }
        if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_L"} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        fail "no free spare $base is left"
    }
    lappend ::used [$best getName]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    puts [format "Spare %s (%s) at %.3f %.3f um, %.1f um from its loads" [$best getName] $base \
        [ord::dbu_to_microns [lindex [centre $best] 0]] [ord::dbu_to_microns [lindex [centre $best] 1]] \
        [ord::dbu_to_microns $best_distance]]
    return $best
}

set losing [dict create]
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        dict set ::losing [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    mark $net
    return $net
}

# The global router follows every connection made from here on, and
# gives the changed nets new guides only up to ECO_MAX_LAYER.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_LAYER)
global_route -start_incremental

# Points of the design that the ECO joins
set in_bin_flops [list [find_inst {u_intake.g_slot[0].head_item[117]$_DFF_P_}] \
    [find_inst {u_intake.g_slot[1].head_item[117]$_DFF_P_}]]
set bin_started [find_inst {u_intake.bin_started$_SDFF_PP0_}]
set bin_started_next [pin_net $bin_started D]

set slot_groups {}
set load_points {}
foreach flop $in_bin_flops {
    set groups [functional_loads [pin_net $flop QN]]
    if {[llength $groups] != 1} {
        fail "[$flop getName] has its issue loads on [llength $groups] nets, not one"
    }
    lappend slot_groups [lindex $groups 0]
    foreach iterm [lindex $groups 0 1] {
        lappend load_points [centre [$iterm getInst]]
    }
}
set issue_point [mean_point $load_points]
puts [format "Issue logic of the in-bin bits at %.3f %.3f um" \
    [ord::dbu_to_microns [lindex $issue_point 0]] [ord::dbu_to_microns [lindex $issue_point 1]]]

# Reset of the intake
# The synchronizer's flop drives rst inverted. The net of rst itself that
# lies nearest the issue logic feeds the flag.
set reset_flop [find_inst {u_reset_sync.rst$_DFF_PN1_}]
proc reset_nets {net inverted} {
    set nets [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend nets {*}[reset_nets [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            }
        }
    }
    return $nets
}
# A new pin on a long net reroutes it on every layer it uses, so of the
# nets with a pin near the issue logic the shortest is taken.
proc nearby_shortest {nets point reach} {
    set best ""
    foreach net $nets {
        set near 0
        foreach iterm [$net getITerms] {
            if {[distance [centre [$iterm getInst]] $point] <= $reach} {
                set near 1
            }
        }
        if {$near && ($best eq "" || [span $net] < [span $best])} {
            set best $net
        }
    }
    return $best
}
set reach [ord::microns_to_dbu 20]
set reset_candidates {}
foreach entry [reset_nets [pin_net $reset_flop QN] 1] {
    lassign $entry net inverted
    if {!$inverted} {
        lappend reset_candidates $net
    }
}
set reset_net [nearby_shortest $reset_candidates $issue_point $reach]
if {$reset_net eq ""} {
    fail "no net of rst found behind the synchronizer"
}
puts "Reset net: [$reset_net getName]"

# Column-0 clock
# The flag is clocked every edge, so it hangs on a leaf of the column's
# tree that no clock gate lies on, the one nearest the spare flop.
set column_clock [pin_net [find_inst u_clock_or0.u_cell] Y]
proc clock_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}
set clock_leaves [clock_leaves $column_clock]
puts "Ungated leaves of the column-0 clock: [llength $clock_leaves]"

# Gates
# Slot s issues a quad in the bin only with origin_valid set. Each slot's
# loads took the inverted in-bin bit, so they now take it ORed with the
# flag's inverted output. The flag sets where bin_started's next state
# is high and clears in reset:
#   origin_valid' = bin_started' | (origin_valid & !rst)
# which the OAI21 gives from the flop's QN, rst and bin_started' inverted.
set flag_inverted [new_net eco_origin_valid_n]

set slot_or [take_spare OR2x2 $issue_point]
lassign [lindex $slot_groups 0] source loads
set gated [new_net eco_in_bin_n_0]
foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
}
connect $slot_or A $source
connect $slot_or B $flag_inverted
connect $slot_or Y $gated

set slot_nor [take_spare NOR2x1 $issue_point]
set slot_inverter [take_spare INVx1 $issue_point]
lassign [lindex $slot_groups 1] source loads
set gated [new_net eco_in_bin_n_1]
set both [new_net eco_in_bin_1]
foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
}
connect $slot_nor A $source
connect $slot_nor B $flag_inverted
connect $slot_nor Y $both
connect $slot_inverter A $both
connect $slot_inverter Y $gated

set flag [take_spare SDFHx1 $issue_point]
set flag_point [centre $flag]
set next_inverter [take_spare INVx1 $flag_point]
set next_gate [take_spare OAI21x1 $flag_point]
set bin_started_inverted [new_net eco_bin_started_next_n]
set flag_next [new_net eco_origin_valid_next]
connect $next_inverter A $bin_started_next
connect $next_inverter Y $bin_started_inverted
connect $next_gate A1 $flag_inverted
connect $next_gate A2 $reset_net
connect $next_gate B $bin_started_inverted
connect $next_gate Y $flag_next
connect $flag D $flag_next
connect $flag QN $flag_inverted

set leaf ""
foreach net $clock_leaves {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set gap [distance [centre [$iterm getInst]] $flag_point]
        if {$leaf eq "" || $gap < $leaf_distance} {
            set leaf $net
            set leaf_distance $gap
        }
    }
}
connect $flag CLK $leaf
puts "Clock leaf: [$leaf getName], its nearest sink [format %.1f [ord::dbu_to_microns $leaf_distance]] um from the flop"

# Scan stitch
# The flop goes between two neighbours of a column-0 segment in one of the
# chains with the fewest of the top's flops, where it adds the least wire.
set file [open $segments_file]
set segments [split [string trim [read $file]] "\n"]
close $file
set fewest ""
foreach line $segments {
    set count [lindex $line 1]
    if {$fewest eq "" || $count < $fewest} {
        set fewest $count
    }
}
set best ""
foreach line $segments {
    lassign $line chain count
    set flops [lrange $line 2 end]
    if {$count != $fewest} {
        continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set before [centre [find_inst [lindex $flops $index]]]
        set after [centre [find_inst [lindex $flops [expr {$index + 1}]]]]
        set cost [expr {[distance $before $flag_point] + [distance $flag_point $after] - [distance $before $after]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $chain [lindex $flops $index] [lindex $flops [expr {$index + 1}]]]
        }
    }
}
if {$best eq ""} {
    fail "no column-0 segment found in the chains of $fewest top flops"
}
lassign $best cost chain_number previous_name next_name
set previous [find_inst $previous_name]
set next [find_inst $next_name]
# The hop may pass hold buffers, which stay in front of the new flop
set hop [pin_net $next SI]
set source [[driver $hop] getInst]
while {$source ne $previous && [is_buffer $source]} {
    set source [[driver [pin_net $source A]] getInst]
}
if {$source ne $previous} {
    fail "$next_name/SI is not driven by $previous_name"
}
connect $flag SI $hop
connect $next SI $flag_inverted
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [distance [centre $inst] $flag_point] <= $reach} {
            dict set enable_nets [$net getName] $net
        }
    }
}
set enable_net [nearby_shortest [dict values $enable_nets] $flag_point $reach]
if {$enable_net eq ""} {
    fail "no scan enable net near the flop"
}
connect $flag SE $enable_net
puts "Scan enable net: [$enable_net getName], span [format %.1f [ord::dbu_to_microns [span $enable_net]]] um"
puts [format "Scan: chain %d, between %s and %s, %.1f um of extra wire" $chain_number $previous_name $next_name \
    [ord::dbu_to_microns $cost]]

# The chain file adds the flop after its neighbour from this record
set stitch [open $reports/eco_prebin.stitch w]
puts $stitch "$chain_number $previous_name [$flag getName]"
close $stitch

# Every spare used is left without a tie
foreach name $used {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            fail "$name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# Routes of the changed nets only
# A net that lost a pin is routed again from scratch, since its old wires
# reach a pin that is now on another net. A net that only gained pins
# keeps its wires, and the router adds the branches.
# Their new guides get no room above M4, so that the ECO leaves M5 and
# up, with their vias, as they were.
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $losing $name]} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
with_output_to_variable routes {
    detailed_route -output_drc $reports/eco_prebin.drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
puts $routes
set count [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $routes] end]
check_route_violations $count

set record [open $reports/eco_prebin.txt w]
puts $record "spares used: [join $used { }]"
puts $record "nets changed: [lsort [dict keys $changed_nets]]"
close $record
puts "Spares used: [llength $used], nets routed again: [dict size $changed_nets]"

# The variant's database, DEF and netlist, then its parasitics
set stage 9_final
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
set parasitics [list read_spef $results/$stage.spef]

source [file join [file dirname [info script]] .. .. flow report.tcl]
