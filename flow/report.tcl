# Timing, area and cell counts of a stage, and the checks that stop the flow

set report_file $reports/$stage.rpt

# Every mode
# Capture reads exactly as func, so the stages leave it out, and only the
# report times it. The stages that set no parasitics of their own estimate
# them from the placement.
if {![info exists parasitics]} {
    set parasitics {estimate_parasitics -placement}
}
set modes_known [lmap item [get_modes] {get_name $item}]
set modes_new {}
foreach mode {func capture shift} {
    if {$mode ni $modes_known} {
        lappend modes_new $mode
    }
}
read_modes $modes_new $parasitics
set_mode [lindex $modes_known 0]
suppress_message STA 1556

proc section {title} {
    puts "\n== $title"
}

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

# Register clock arrivals
# The mean of the early and late arrival at each rising-edge register, as
# the port budgets count them, less the clock's own edge. Clock gates are
# left out. A block adds its earliest and latest register from the clock
# tree paths of its timing model, at the slew on its clock pin.
proc clock_arrivals {clock scene} {
    set arrivals [dict create registers {} blocks {}]
    set edge [clock_edge $clock $scene]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        set arrival [expr {($early + $late) / 2 - $edge}]
        set paths [block_paths $master $scene]
        if {$paths eq ""} {
            dict lappend arrivals registers $arrival
            continue
        }
        set slew [get_property $pin [expr {[string match *ff $scene] ? "slew_min_rise" : "slew_max_rise"}]]
        dict lappend arrivals blocks \
            [expr {$arrival + [table_value [dict get $paths index] [dict get $paths min] $slew]}] \
            [expr {$arrival + [table_value [dict get $paths index] [dict get $paths max] $slew]}]
    }
    return $arrivals
}

# Rising edge of a clock at its source
proc clock_edge {clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [lindex [get_property $clock sources] 0]
    }
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):" $text -> edge]} {
        error "no rising edge of [get_name $clock] at its source"
    }
    return $edge
}

# Clock tree paths of a block: slew index, earliest and latest register
proc block_paths {master scene} {
    set corner [lindex [split $scene _] end]
    if {[info exists ::block_paths($master,$corner)]} {
        return $::block_paths($master,$corner)
    }
    set ::block_paths($master,$corner) ""
    set variable MACRO_LIBS_[string toupper $corner]
    if {![info exists ::env($variable)]} {
        return ""
    }
    foreach library $::env($variable) {
        set channel [open $library]
        set text [read $channel]
        close $channel
        if {![regexp "cell \\(\"$master\"\\)" $text]} {
            continue
        }
        set paths [dict create index [lindex [regexp -inline {index_1\("([^"]*)"\)} $text] 1]]
        foreach {kind pattern} {
            min {min_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}
            max {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}
        } {
            if {[regexp $pattern $text -> values]} {
                dict set paths $kind $values
            }
        }
        if {[dict exists $paths min] && [dict exists $paths max]} {
            set ::block_paths($master,$corner) $paths
        }
    }
    return $::block_paths($master,$corner)
}

# Linear reading of a one-dimensional table
proc table_value {index values at} {
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Timing at the slow corner in func mode
proc worst_paths {count} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [expr {[$path_end slack] * 1e12}] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "%8.1f  %s -> %s" {*}$row]
    }
}

with_output_to_variable timing {
    section "Slack by mode and corner (ps)"
    puts [format "%-16s %9s %11s %9s %11s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [scene_names] {
        puts [format "%-16s %9.1f %11.1f %9.1f %11.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    section "Five worst paths (slack in ps, start -> end)"
    worst_paths 5
    section "Worst path, corner ss"
    report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
    section "Worst hold path, corner ff"
    report_checks -path_delay min -corner ff -digits 1
}

# Clock insertion and skew
# Only once the tree is built, from each clock's pin to the registers.
set clocks ""
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    with_output_to_variable clocks {
        section "Clock insertion and skew at the registers (ps)"
        puts "Blocks count with their earliest and latest register inside."
        puts [format "%-12s %-10s %-10s %6s %9s %9s %7s" scene clock registers count earliest latest skew]
        foreach scene [scene_names] {
            set mode [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : "func"}]
            set_mode $mode
            foreach clock [all_clocks] {
                set arrivals [clock_arrivals $clock $scene]
                set all {}
                foreach kind {registers blocks} {
                    set values [dict get $arrivals $kind]
                    if {[llength $values] == 0} {
                        continue
                    }
                    lappend all {*}$values
                    set count [expr {$kind eq "blocks" ? [llength $values] / 2 : [llength $values]}]
                    puts [format "%-12s %-10s %-10s %6d %9.1f %9.1f %7.1f" $scene [get_name $clock] $kind $count \
                        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
                }
                if {[llength [dict get $arrivals blocks]] > 0 && [llength [dict get $arrivals registers]] > 0} {
                    puts [format "%-12s %-10s %-10s %6s %9.1f %9.1f %7.1f" $scene [get_name $clock] all "" \
                        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
                }
            }
        }
        set_mode func
    }
}

# Routing estimate
# Global routing takes seconds here and tells where wires will crowd.
# It runs after the checkpoint is written and only informs the report.
if {![info exists routing]} {
    set routing ""
}
if {$stage eq "5_place"} {
    with_output_to_variable routes {
        global_route -verbose -allow_congestion
    }
    set routing "\n== Global routing estimate\n"
    foreach line [split $routes "\n"] {
        if {[regexp {^(M[0-9]|Total)\s+\d+\s+\d+|GRT-9038|GRT-9011|GRT-0018} $line]} {
            append routing $line "\n"
        }
    }
}

# Constraint gaps
with_output_to_variable gaps {
    check_setup -verbose
}

# Area and cells by flavour
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set taps 0
set fillers 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr cells
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
with_output_to_variable area {
    section "Area"
    report_design_area
    puts [format "Cells and taps %.1f um2 in rows of %.1f um2: %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
    section "Cells by flavour"
    puts [format "%-5s %7d" cells $cells]
    puts [format "%-5s %7d" taps $taps]
    if {$fillers > 0} {
        puts [format "%-5s %7d" fill $fillers]
    }
    foreach {flavour name} {L LVT R RVT SL SLVT} {
        set count [dict get $counts $flavour]
        puts [format "%-5s %7d %6.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
    }
}

# Checks
# An unconstrained endpoint, a constraint that matches nothing or a supply
# pin on no net fails the stage.
set failures {}
if {[regexp -line {unconstrained endpoint} $gaps]} {
    lappend failures "unconstrained endpoints (check_setup)"
}
foreach line $::missing_objects {
    lappend failures "constraint matches nothing: $line"
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend failures "$floating cell supply pins on no net"
}
# Before legal places the cells' rails sit anywhere, so only the grid is checked
set grid_options [expr {$stage eq "4_gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/$stage.$net.grid.rpt {*}$grid_options} message]} {
        lappend failures "power grid of $net: $message"
    }
}

with_output_to_variable verdict {
    section "Checks"
    if {$gaps ne ""} {
        puts -nonewline $gaps
    }
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures] == 0} {
        puts "PASS constraints complete, every supply pin on the grid"
    }
}

set channel [open $report_file w]
puts $channel "$design $stage, mode $::env(SIGNOFF_MODE)"
puts $channel $timing$clocks$area$routing$verdict
puts $channel "\nRun time [expr {[clock seconds] - $::stage_start}] s"
close $channel
puts $timing$clocks$area$routing$verdict

if {[llength $failures] > 0} {
    exit 1
}
