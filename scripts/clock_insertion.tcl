# Clock insertion, reset assertion and column gate arrivals of the top, flat, one corner a session

source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}
proc fail {text} {
    puts "FAIL clock insertion: $text"
    lappend ::failures $text
}

if {[llength $corners] != 1} {
    fail "give exactly one corner in CORNERS, not '$corners'"
}
foreach variable {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        fail "$variable is missing ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
    }
}
if {[llength $failures] > 0} {
    exit 1
}
set corner [lindex $corners 0]
set commit [expr {[info exists ::env(BUILD_COMMIT)] && $::env(BUILD_COMMIT) ne "" ? $::env(BUILD_COMMIT) : "unknown"}]

# Design
read_physical_views
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hsr_top

# Scenes
# Every scene is made before the parasitics are read, since a scene made
# later has none.
set modes {func capture shift}
foreach mode $modes {
    set_mode $mode
    if {$mode ne [lindex $modes 0]} {
        define_scene ${mode}_$corner -mode $mode -liberty [mode_libraries $corner]
    }
}

# Parasitics
read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_tile$index $::env(TILE_SPEF)
}
report_parasitic_annotation -report_unannotated

# Constraints
# The port budgets do not matter here, so the constraints are read as
# before the tree and the clocks propagated afterwards.
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_constraints $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
}
suppress_message STA 1556

proc scene_mode {scene} {
    return [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : [lindex $::modes 0]}]
}

# Rising edge of a clock at its pin, driver included
proc clock_edge {clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [lindex [get_property $clock sources] 0]
    }
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):" $text -> edge]} {
        error "no rising edge of [get_name $clock] at its pin"
    }
    return $edge
}

# Register arrivals
# The mean of the early and late arrival at each rising-edge register, in
# ps after the edge at the clock pin, sorted into the top's own registers
# and those inside the tiles. Clock gates and lockup latches are left out.
proc register_arrivals {clock scene} {
    set edge [clock_edge $clock $scene]
    set arrivals [dict create top {} tiles {}]
    set unread 0
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            incr unread
            continue
        }
        set group [expr {[string match u_tile*/* [get_full_name $pin]] ? "tiles" : "top"}]
        dict lappend arrivals $group [expr {($early + $late) / 2 - $edge}]
    }
    if {$unread > 0} {
        fail "[get_name $clock] in $scene: $unread register clock pins have no rising arrival"
    }
    return $arrivals
}

# Table rows
set rows {}
foreach scene [lmap item [sta::scenes] {$item name}] {
    set mode [scene_mode $scene]
    set_mode $mode
    foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
        set arrivals [register_arrivals $clock $scene]
        foreach group {top tiles} {
            set values [dict get $arrivals $group]
            if {[llength $values] == 0} {
                fail "[get_name $clock] in $mode reaches none of the $group registers"
                continue
            }
            set sum 0.0
            foreach value $values {
                set sum [expr {$sum + $value}]
            }
            lappend rows [list $mode [get_name $clock] $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# Reset assertion
# rst_n reaches the readies and survivor valids only through the
# asynchronous set of the synchronizer, which the timer follows only with
# its preset and clear arcs enabled.
set_mode func
set sta_preset_clear_arcs_enabled 1
set func_scene [lindex [lmap item [sta::scenes] {$item name}] 0]
set reset_latest {}
foreach port {rast0_ready rast1_ready ret0_ready ret1_ready surv0_valid surv1_valid} {
    set path_ends [find_timing_paths -scenes $func_scene -from [get_ports rst_n] -fall_to [get_ports $port] -path_delay max]
    if {[llength $path_ends] == 0} {
        fail "no path from rst_n to $port"
        continue
    }
    set arrival [expr {[[lindex $path_ends 0] data_arrival_time] * 1e12}]
    if {$reset_latest eq "" || $arrival > [lindex $reset_latest 0]} {
        set reset_latest [list $arrival $port]
    }
}

# Column clock gates
# Each column's clock is clk OR scan_clk<c>, so a capture edge of clk makes
# an edge at a column only after the column's shift clock has fallen at
# its gate. The arrivals there give the margin for the capture window.
proc gate_arrival {pin clock direction scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    set pattern [dict get {rise "\\(%s \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" fall "\\(%s v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)"} $direction]
    if {![regexp [format $pattern $clock] $text -> early late]} {
        fail "no $direction arrival of $clock at [get_full_name $pin]"
        return {0 0}
    }
    return [list $early $late]
}

set gate_clk {}
set gate_shift {}
foreach column {0 1 2 3} {
    set gate u_clock_or$column.u_cell
    set_mode func
    lassign [gate_arrival [get_ports clk] clk rise $func_scene] edge
    lassign [gate_arrival [get_pins $gate/A] clk rise $func_scene] early late
    lappend gate_clk [expr {$early - $edge}] [expr {$late - $edge}]
    set_mode shift
    set shift_scene [lsearch -inline [lmap item [sta::scenes] {$item name}] shift_*]
    lassign [gate_arrival [get_ports scan_clk$column] scan_clk$column fall $shift_scene] edge
    lassign [gate_arrival [get_pins $gate/B] scan_clk$column fall $shift_scene] early late
    lappend gate_shift [expr {$early - $edge}] [expr {$late - $edge}]
}
set_mode func

# Table
proc wrapped {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

proc grouped {count} {
    while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
    return $count
}

set lines [list \
    ".. list-table:: Clock insertion delay at [string toupper $corner] (ps)" \
    "   :header-rows: 1" \
    "" \
    "   * - Mode" \
    "     - Clock pin" \
    "     - Registers" \
    "     - Count" \
    "     - Min" \
    "     - Mean" \
    "     - Max"]
foreach row $rows {
    lassign $row mode clock group count minimum mean maximum
    lappend lines "   * - ``$mode``" "     - ``$clock``" "     - $group" \
        "     - [grouped $count]" [format "     - %.1f" $minimum] [format "     - %.1f" $mean] [format "     - %.1f" $maximum]
}
if {$reset_latest ne ""} {
    lappend lines "" [wrapped [format "Reset at %s: every ready and survivor valid is low %.1f ps after ``rst_n`` falls, the last at ``%s``." \
        [string toupper $corner] {*}$reset_latest]]
}
lappend lines "" [wrapped [format "Column clock gates at %s: ``clk`` rises there %.1f to %.1f ps after its pin, and ``scan_clk<c>`` falls there %.1f to %.1f ps after its own pin." \
    [string toupper $corner] [tcl::mathfunc::min {*}$gate_clk] [tcl::mathfunc::max {*}$gate_clk] \
    [tcl::mathfunc::min {*}$gate_shift] [tcl::mathfunc::max {*}$gate_shift]]]
lappend lines "" "From the build of commit $commit."
set table [join $lines "\n"]

puts "\n$table\n"
if {[llength $failures] > 0} {
    puts "Clock insertion at $corner: [llength $failures] failed"
    exit 1
}
if {[info exists ::env(INSERTION_TABLE)]} {
    set channel [open $::env(INSERTION_TABLE) w]
    puts $channel $table
    close $channel
}
