# Timing, area and cell counts of a stage, and the checks that stop the flow

set report_file $reports/$stage.rpt
estimate_parasitics -placement

proc section {title} {
    puts "\n== $title"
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
    section "Setup, worst and total"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    section "Five worst paths (slack in ps, start -> end)"
    worst_paths 5
    section "Worst path, corner ss"
    report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
    section "Hold"
    report_worst_slack -min -digits 1
}

# Routing estimate
# Global routing takes seconds here and tells where wires will crowd.
# It runs after the checkpoint is written and only informs the report.
set routing ""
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
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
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
puts $channel $timing$area$routing$verdict
close $channel
puts $timing$area$routing$verdict

if {[llength $failures] > 0} {
    exit 1
}
