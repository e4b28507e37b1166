# Scan chain description for the test team, traced in the stitched database

set design $::env(DESIGN)
set output $::env(CHAIN_DESCRIPTION)

proc fail {message} {
    puts stderr "Error: $message"
    exit 1
}

proc open_database {path} {
    if {[ord::db_has_tech]} {
        ord::clear
    }
    if {![file exists $path]} {
        fail "database $path is missing"
    }
    read_db $path
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Clock of a cell
# The clock is followed back through clock gates and the tree to a port
# (the tile's clk) or to a column's clock OR (scan_clk<c> at the top).
proc clock_name {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        set source [driver $net]
        if {$source eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1} {
                return [[lindex $ports 0] getName]
            }
            break
        }
        set inst [$source getInst]
        if {[regexp {^u_clock_or([0-9]+)[./]} [$inst getName] -> column]} {
            return scan_clk$column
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
    fail "no clock found for [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Chain from its scan_out port back to its scan_in port
# Each element is {kind cell detail}: a scan flop, a lockup latch, a
# buffer or inverter on the way, or a block's chain with its index.
proc trace_chain {scan_out} {
    set elements {}
    set net [$scan_out getNet]
    set seen [dict create]
    while {1} {
        if {[dict exists $seen [$net getName]]} {
            fail "chain of [$scan_out getName] runs in a loop"
        }
        dict set seen [$net getName] 1
        set source [driver $net]
        if {$source eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [list [$port getName] [lreverse $elements]]
                }
            }
            fail "chain of [$scan_out getName] meets the undriven net [$net getName]"
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        set pin [[$source getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
                fail "chain of [$scan_out getName] leaves [plain_name $inst] at $pin"
            }
            lappend elements [list block $inst $index]
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[string match SDFH* $master]} {
            lappend elements [list flop $inst ""]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^D[HL]Lx} $master]} {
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
                fail "chain of [$scan_out getName] passes [plain_name $inst] ($master), which is no scan cell or buffer"
            }
            lappend elements [list [expr {[regexp {^(INV|CKINV)} $master] ? "inverter" : "buffer"}] $inst ""]
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} {
            fail "chain of [$scan_out getName] ends at an unconnected pin of [plain_name $inst]"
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

# Spare flop, tied off
# A spare scan flop whose clock, scan enable and scan input are all on its
# module's tie net is no scan cell until an ECO takes it.
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {CLK SE SI} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}

# Cells outside the chains
# Every scan flop must be on a chain, but for tied spares. Other registers,
# apart from clock gates, lockup latches and blocks, are listed for the
# test team.
set ::tied_spares 0
proc outside_chains {chain_cells} {
    set on_chain [dict create]
    foreach inst $chain_cells {
        dict set on_chain [$inst getName] 1
    }
    set outside {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $on_chain [$inst getName]] || [$master isBlock] || ![$master isSequential]} {
            continue
        }
        if {[string match SDFH* [$master getName]] && [tied_spare $inst]} {
            incr ::tied_spares
            continue
        }
        if {[string match SDFH* [$master getName]]} {
            fail "scan flop [plain_name $inst] is on no chain"
        }
        if {![string match ICG* [$master getName]]} {
            lappend outside [plain_name $inst]
        }
    }
    return [lsort $outside]
}

# Tile chains
# Every chain of a tile is scan flops on the tile clock and one lockup
# latch at its end. Its length and polarity are kept for the top.
proc describe_tile {} {
    set ::chain_cells {}
    set chains {}
    foreach scan_out [scan_outputs] {
        lassign [trace_chain $scan_out] scan_in elements
        set flops {}
        set latches {}
        set inversions 0
        foreach element $elements {
            lassign $element kind inst
            switch $kind {
                flop {
                    if {[llength $latches] > 0} {
                        fail "[$scan_out getName]: scan flop [plain_name $inst] follows the lockup latch"
                    }
                    lappend flops $inst
                    incr inversions
                }
                latch {
                    lappend latches $inst
                }
                inverter {
                    incr inversions
                }
                block {
                    fail "[$scan_out getName]: a tile chain passes the block [plain_name $inst]"
                }
            }
        }
        if {[llength $latches] != 1} {
            fail "[$scan_out getName]: the chain has [llength $latches] lockup latches, not one at its end"
        }
        set latch [lindex $latches 0]
        set clocks [lsort -unique [lmap flop $flops {clock_name [$flop findITerm CLK]}]]
        set latch_clock [clock_name [$latch findITerm CLK]]
        if {[llength $clocks] != 1 || $clocks ne $latch_clock} {
            fail "[$scan_out getName]: flops on [join $clocks {, }] and the latch on $latch_clock"
        }
        lappend ::chain_cells {*}$flops $latch
        lappend chains [dict create \
            scan_in $scan_in scan_out [$scan_out getName] length [llength $flops] \
            inverted [expr {$inversions % 2}] clock $latch_clock latch [plain_name $latch] \
            first [plain_name [lindex $flops 0]] last [plain_name [lindex $flops end]]]
    }
    return $chains
}

# Top chains
# A chain changes phase only at a tile's lockup latch, from column c to
# c + 1. The top's flops of column c come before column c's tile.
proc describe_top {tile_chains} {
    set ::chain_cells {}
    set chains {}
    foreach scan_out [scan_outputs] {
        lassign [trace_chain $scan_out] scan_in elements
        set segments {}
        set column 0
        set flops {}
        set inversions 0
        set length 0
        set top_flops 0
        set latches {}
        foreach element $elements {
            lassign $element kind inst index
            switch $kind {
                flop {
                    set clock [clock_name [$inst findITerm CLK]]
                    if {$clock ne "scan_clk$column"} {
                        fail "[$scan_out getName]: [plain_name $inst] on $clock where the chain is on scan_clk$column"
                    }
                    lappend flops $inst
                    lappend ::chain_cells $inst
                    incr top_flops
                    incr inversions
                }
                inverter {
                    incr inversions
                }
                latch {
                    fail "[$scan_out getName]: a lockup latch at the top ([plain_name $inst])"
                }
                block {
                    set clock [clock_name [$inst findITerm clk]]
                    if {$clock ne "scan_clk$column"} {
                        fail "[$scan_out getName]: tile [plain_name $inst] on $clock after flops on scan_clk$column"
                    }
                    set tile_chain [lindex $tile_chains $index]
                    lappend segments [list top $column [llength $flops] \
                        [expr {[llength $flops] ? [plain_name [lindex $flops 0]] : ""}] \
                        [expr {[llength $flops] ? [plain_name [lindex $flops end]] : ""}]]
                    lappend segments [list tile $column [dict get $tile_chain length] [plain_name $inst] $index]
                    incr length [expr {[llength $flops] + [dict get $tile_chain length]}]
                    incr inversions [dict get $tile_chain inverted]
                    lappend latches "[plain_name $inst]/[dict get $tile_chain latch]"
                    set flops {}
                    incr column
                }
            }
        }
        if {[llength $flops] > 0} {
            fail "[$scan_out getName]: [llength $flops] flops after the last tile, behind no lockup latch"
        }
        lappend chains [dict create \
            scan_in $scan_in scan_out [$scan_out getName] length $length \
            inverted [expr {$inversions % 2}] segments $segments latches $latches top_flops $top_flops]
    }
    return $chains
}

# Document
proc list_table {title header rows} {
    set text ".. list-table:: $title\n   :header-rows: 1\n\n"
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return "$text\n"
}

proc literal {text} {
    return [expr {$text eq "" ? "" : "``$text``"}]
}

proc polarity {inverted} {
    return [expr {$inverted ? "inverted" : "as loaded"}]
}

proc span {chains} {
    set lengths [lsort -integer [lmap chain $chains {dict get $chain length}]]
    set shortest [lindex $lengths 0]
    set longest [lindex $lengths end]
    if {$shortest == $longest} {
        return "$shortest scan flops"
    }
    return "$shortest [expr {$longest == $shortest + 1 ? "or" : "to"}] $longest scan flops"
}

set shift_tile {
Shift
-----

While shifting, ``scan_en`` is high and the tile clock is its column's shift
clock, a 4 ns period with 2 ns high. On each rising edge every chain moves
one place towards ``scan_out``. ``scan_in`` is taken at the rising edge and
``scan_out`` changes 2 ns after it, when the lockup latch opens, so a block
clocked 1 ns later (the next column) still takes the old bit. A bit applied
at ``scan_in`` before rising edge n is seen at ``scan_out`` between the
falling edge after edge n + L - 1 and the falling edge after edge n + L,
where L is the chain length.

Every scan flop is an SDFH, whose only output (QN) inverts, and the latch
does not invert. A chain with an odd length therefore returns a flushed
pattern inverted at ``scan_out``, as the table gives.

Capture
-------

A capture is one pulse of the tile clock at the functional period with
``scan_en`` low. At the top the tile clock is ``clk`` OR'd with the column's
shift clock, and the top's chain description gives the capture window.

The scan pattern test (``make scan-patterns-tile``) drives the tile as the
tiles of column 3 are driven at the top, where the window is tightest. It
loads 16 random patterns, captures each with random values on the
functional inputs and ``rst`` low, and unloads it while the next one loads.
With the last load edge at 0 ns, one pattern runs as follows:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0 ns
     - ``clk`` rises for the last shift of the load
   * - 0.4 ns
     - ``scan_en`` falls
   * - 2 ns
     - ``clk`` falls
   * - 2.2 or 3.5 ns
     - ``clk`` rises for the capture and stays high for @HIGH@ ps
   * - 2.7 or 4 ns
     - ``scan_en`` rises
   * - 8 ns
     - ``clk`` rises for the first shift of the unload

The simulation has no cell delays. It shows the protocol, the chains and the
capture logic at work, and the timing of the window rests on sign-off's
timing of the shift and capture modes.
}

set shift_top {
Shift
-----

In shift mode ``clk`` is held low, ``scan_en`` is high and the four column
clocks run at 4 ns, 1 ns apart:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rises at
     - Falls at
   * - ``scan_clk0``
     - 4 ns
     - 0 ns
     - 2 ns
   * - ``scan_clk1``
     - 4 ns
     - 1 ns
     - 3 ns
   * - ``scan_clk2``
     - 4 ns
     - 2 ns
     - 4 ns
   * - ``scan_clk3``
     - 4 ns
     - 3 ns
     - 1 ns of the next cycle

A shift cycle runs from a ``scan_clk0`` rising edge to the next, and every
column shifts once in it, west to east. These rules hold for the tester, with
every time at the pins:

- ``scan_en`` changes only between @SCAN_EN_OPEN@ and @SCAN_EN_CLOSE@ ns after a ``scan_clk3``
  rising edge. It then settles at every register before the next
  ``scan_clk0`` rising edge, so that all four columns see one value in each
  shift cycle.
- ``clk`` stays low for the whole load and unload.
- ``scan_in`` is taken at each ``scan_clk0`` rising edge. The next bit is
  applied between @SCAN_IN_OPEN@ and @SCAN_IN_CLOSE@ ns after that edge.
- ``scan_out`` comes from the lockup latch of the column 3 tile. It changes
  2 ns after a ``scan_clk3`` rising edge and is strobed at the next
  ``scan_clk3`` rising edge.

Sign-off times ``scan_in`` with a budget of 1.6 ns and ``scan_en`` with one
of 0.3 ns, counted from the clock at a reference register near the mean
arrival of its column, the early arrival for hold and the late one for
setup. The edge reaches those registers @ARRIVALS@ after the pin, so each
window opens at the latest early arrival over SS and FF and closes one
budget after the earliest late arrival. A change at the edge itself would
reach the first flops of the chains before their clock does.

A bit applied at ``scan_in`` before shift cycle n is strobed at
``scan_out`` at the ``scan_clk3`` edge of cycle n + L, where L is the chain
length. Every scan flop is an SDFH, whose only output (QN) inverts, and the
lockup latches do not invert. A chain with an odd length therefore returns a
flushed pattern inverted, as the table gives.

A chain crosses from column c to column c + 1 only at the lockup latch that
ends the column c tile's chain. The latch is open while its clock is low, so
it holds the last bit of column c until 2 ns after column c's edge, and
column c + 1, clocked 1 ns after column c, takes that bit and not the one
launched in the same cycle.

Capture
-------

A capture is one pulse of ``clk`` at the functional period with ``scan_en``
low and all four shift clocks low. Each column's clock is ``clk`` OR'd with
the column's shift clock, so a ``clk`` edge that comes while a shift clock is
still high makes no edge at that column, and the column misses the capture.
The last shift clock to fall is ``scan_clk3``, 5 ns after the ``scan_clk0``
edge of the last load cycle, and the column clock must then stay low for the
minimum pulse width of its registers (up to @LOW_TIME@ ps at SS). At SS ``clk``
reaches the OR gates at least @GATE_GAP@ ps later than a shift clock's fall, measured
from the pins, so the capture edge may come from @EARLIEST_CAPTURE@ ns on. We take 5.2 ns as
the earliest legal capture edge. The table gives that timing, with the last
load edge of ``scan_clk0`` at 0 ns:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0 ns
     - ``scan_clk0`` rises for the last shift of the load
   * - 3 ns
     - ``scan_clk3`` rises
   * - @SCAN_EN_FALL_FROM@ to @SCAN_EN_FALL_TO@ ns
     - ``scan_en`` may fall
   * - 4 ns
     - ``scan_en`` has settled low at every register
   * - 5 ns
     - ``scan_clk3`` falls
   * - 5.2 ns
     - ``clk`` rises at the earliest. This is the capture edge
   * - @EARLY_FALL@ ns
     - ``clk`` falls, and ``scan_en`` may rise again
   * - 7 ns
     - ``scan_en`` is high at the pin at the latest
   * - 8 ns
     - ``scan_clk0`` rises for the first shift of the unload

A later capture edge is always legal, as long as ``clk`` stays low while
any shift clock runs.

The scan pattern test (``make scan-patterns-top``) loads 16 random patterns
into the final netlists of the top and its tiles, captures each with random
values on the functional inputs and ``rst_n`` high, and unloads it while the
next one loads. Half of the patterns capture at 5.2 ns. The other half
capture at 6.5 ns, late enough that ``scan_en`` rises only after ``clk``
has fallen and still 1 ns before the unload. One pattern runs as follows:

.. list-table::
   :header-rows: 1

   * - Event
     - Early capture
     - Late capture
   * - ``scan_clk0`` to ``scan_clk3`` rise for the last shift of the load
     - 0, 1, 2 and 3 ns
     - 0, 1, 2 and 3 ns
   * - ``scan_clk0`` to ``scan_clk3`` fall
     - 2, 3, 4 and 5 ns
     - 2, 3, 4 and 5 ns
   * - ``scan_en`` falls
     - 3.4 ns
     - 3.4 ns
   * - The functional inputs change
     - 3.5 ns
     - 3.5 ns
   * - ``clk`` rises, the capture edge
     - 5.2 ns
     - 6.5 ns
   * - ``clk`` falls
     - @EARLY_FALL@ ns
     - @LATE_FALL@ ns
   * - ``scan_en`` rises
     - 5.7 ns
     - 7 ns
   * - ``scan_clk0`` to ``scan_clk3`` rise for the first shift of the unload
     - 8, 9, 10 and 11 ns
     - 8, 9, 10 and 11 ns
   * - The first bit of the unload is read at ``scan_out``
     - 11.5 ns
     - 11.5 ns

Every unloaded bit, and every functional output 0.2 ns after the capture
edge, is compared with a second simulation of the same netlists. Its scan
cells are set to the loaded values directly, and it takes one ``clk`` edge
with ``scan_en`` low. The lockup latches are no scan cells and are not
compared, but a missing one moves its chain by one place, which fails the
unload. The reset synchronizer is on no chain, and ``scan_clk0`` releases it
during the load. Whether a column's tiles are in reset at the capture is
decided by the loaded value of the column's tile reset register.

The simulation has no cell delays. It shows the protocol, the chains and the
capture logic at work, and the timing of the window rests on sign-off's
timing of the shift and capture modes.
}

# Capture pulse
# The pulse is high for half the core period, which the build gives.
set high [expr {$::env(CORE_PERIOD_PS) / 2.0}]
set times [list @HIGH@ [format %.2f $high] \
    @EARLY_FALL@ [format %.3f [expr {5.2 + $high / 1000}]] @LATE_FALL@ [format %.3f [expr {6.5 + $high / 1000}]]]

# Tester windows in shift
# The arrivals (ps after the pin edge, early and late at SS and FF) are
# those that the hand-off constraints of the release 1.3 build name for the
# reference registers of scan_clk0 and scan_clk3 (make handoff, in each
# file's header). They are the ECO'd top's. The base top's differ by at most
# 0.3 ps and give the same windows. They are typed in here, so they must be
# read again from those headers after a layout change.
set reference_arrivals {
    scan_clk0 {ss {300.5 346.8} ff {169.6 194.2}}
    scan_clk3 {ss {296.4 342.5} ff {164.2 188.7}}
}
proc window {clock budget} {
    set early {}
    set late {}
    dict for {corner arrival} [dict get $::reference_arrivals $clock] {
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    set open [expr {ceil([tcl::mathfunc::max {*}$early] / 10.0) / 100.0}]
    set close [expr {floor(([tcl::mathfunc::min {*}$late] + $budget) / 10.0) / 100.0}]
    return [list [format %.2f $open] [format %.2f $close]]
}
lassign [window scan_clk0 1600] scan_in_open scan_in_close
lassign [window scan_clk3 300] scan_en_open scan_en_close
set arrivals [concat {*}[lmap {clock corners} $reference_arrivals {concat {*}[dict values $corners]}]]
lappend times @SCAN_IN_OPEN@ $scan_in_open @SCAN_IN_CLOSE@ $scan_in_close \
    @SCAN_EN_OPEN@ $scan_en_open @SCAN_EN_CLOSE@ $scan_en_close \
    @SCAN_EN_FALL_FROM@ [format %.2f [expr {3 + $scan_en_open}]] @SCAN_EN_FALL_TO@ [format %.2f [expr {3 + $scan_en_close}]] \
    @ARRIVALS@ [format "%.0f to %.0f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Capture window
# Minimum low time of clk in the top's timing view at SS, and the earliest
# clk rise and latest shift clock fall at the column OR gates at SS (ps
# after the pins), from the release 1.3 build (make handoff and make
# clock-insertion on the ECO'd top).
set low_time 157.3
set gate_gap [expr {118.2 - 76.5}]
lappend times @LOW_TIME@ [format %.0f $low_time] @GATE_GAP@ [format %.0f $gate_gap] \
    @EARLIEST_CAPTURE@ [format %.2f [expr {ceil((5000 + $low_time - $gate_gap) / 10.0) / 100.0}]]
set shift_tile [string map $times $shift_tile]
set shift_top [string map $times $shift_top]

proc heading {title} {
    return "$title\n[string repeat = [string length $title]]\n\n"
}

proc outside_text {cells} {
    set text ""
    if {$::tied_spares > 0} {
        append text "The $::tied_spares spare scan flops (``spare_*_flop``) are tied off and on no chain.\n\n"
    }
    if {[llength $cells] == 0} {
        return $text
    }
    append text "These registers are on no chain:\n\n"
    foreach cell $cells {
        append text "- [literal $cell]\n"
    }
    return "$text\n"
}

# Tile level
if {$design eq "hsr_tile"} {
    open_database $::env(CHAIN_DB)
    set chains [describe_tile]
    set outside [outside_chains $::chain_cells]
    set text [heading "Scan chains of hsr_tile"]
    append text ".. Generated by scripts/chain_description.tcl from the stitched database.\n"
    append text ".. Make it again after any change to the layout instead of editing it.\n\n"
    append text "The tile has [llength $chains] scan chains of [span $chains], all on the tile clock ``clk``.\n"
    append text "Each runs from ``scan_in\[i\]`` through its flops, which are stitched in\n"
    append text "placement order within one stripe of the tile, to a lockup latch (DLLx1,\n"
    append text "open while ``clk`` is low) that drives ``scan_out\[i\]``.\n\n"
    set rows {}
    foreach chain $chains {
        lappend rows [list [literal [dict get $chain scan_in]] [literal [dict get $chain scan_out]] \
            [dict get $chain length] [literal [dict get $chain latch]] \
            [literal [dict get $chain first]] [literal [dict get $chain last]] \
            [polarity [dict get $chain inverted]]]
    }
    append text [list_table "Chains" {"Scan in" "Scan out" "Length" "Lockup latch" "First scan flop" \
        "Last scan flop" "Flushed pattern at scan_out"} $rows]
    append text [outside_text $outside]
    append text [string trimleft $shift_tile]
} else {
    open_database $::env(TILE_CHAIN_DB)
    set tile_chains [describe_tile]
    open_database $::env(CHAIN_DB)
    set chains [describe_top $tile_chains]
    set outside [outside_chains $::chain_cells]

    set top_counts [lsort -integer -unique [lmap chain $chains {dict get $chain top_flops}]]
    set longest [lindex [lsort -integer [lmap chain $chains {dict get $chain length}]] end]
    set text [heading "Scan chains of hsr_top"]
    append text ".. Generated by scripts/chain_description.tcl from the stitched databases\n"
    append text ".. of the top and the tile. Make it again after any change to either layout.\n\n"
    append text "The block has [llength $chains] scan chains of [span $chains]. Chain i enters at\n"
    append text "``scan_in\[i\]`` on the west edge and runs east along one row of tiles, chains\n"
    append text "0 to 7 through the upper row (``u_tile0`` to ``u_tile3``) and chains 8 to 15\n"
    append text "through the lower row (``u_tile4`` to ``u_tile7``). In each column it passes a\n"
    append text "share of the top's registers of that column and then chain i mod 8 of the\n"
    append text "column's tile, and it leaves at ``scan_out\[i\]`` on the east edge.\n\n"
    append text "Each chain holds [join $top_counts { or }] of the top's registers and four tile chains of\n"
    append text "[span $tile_chains] each, so the lengths differ by the tile chains.\n"
    append text [format "A load takes %d shift cycles, %.1f us at 250 MHz.\n\n" $longest [expr {$longest * 0.004}]]
    set rows {}
    foreach chain $chains {
        lappend rows [list [literal [dict get $chain scan_in]] [literal [dict get $chain scan_out]] \
            [dict get $chain length] [join [lmap latch [dict get $chain latches] {literal $latch}] ", "] \
            [polarity [dict get $chain inverted]]]
    }
    append text [list_table "Chains" {"Scan in" "Scan out" "Length" "Lockup latches, west to east" \
        "Flushed pattern at scan_out"} $rows]

    append text "In each column a chain passes the top's registers first and the tile's\n"
    append text "chain after them, both on the column's clock. The table gives the scan\n"
    append text "flops of each part.\n\n"
    set rows {}
    foreach chain $chains {
        set row [list [literal [dict get $chain scan_in]]]
        foreach {top tile} [dict get $chain segments] {
            lassign $top kind column count
            lassign $tile kind column length instance index
            lappend row "$count, then [literal $instance] chain $index ($length)"
        }
        lappend rows $row
    }
    append text [list_table "Segments" {"Chain" "Column 0, scan_clk0" "Column 1, scan_clk1" \
        "Column 2, scan_clk2" "Column 3, scan_clk3"} $rows]
    append text [outside_text $outside]
    append text [string trimleft $shift_top]
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "Wrote $output: [llength $chains] chains of [span $chains]"
