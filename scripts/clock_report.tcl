# Clock insertion delay and skew, in the tile and over the whole hierarchy

source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set failures 0

proc item {verdict text} {
    puts [format "%-4s %s" $verdict $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures == 0 ? "Clock checks passed" : "Clock checks: $::failures failed"}]
    exit [expr {$::failures > 0}]
}

proc usable {variable} {
    return [expr {[info exists ::env($variable)] && [file exists $::env($variable)]}]
}

# Limits in ps, which a run may lower to see a failure
proc limit {variable default} {
    return [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
}

# Modes and scenes
# Every scene is made before the parasitics are read, since a scene made
# later has none. The port budgets do not matter here, so the constraints
# are read as before the tree and the clocks propagated afterwards.
set modes {func shift capture}
proc make_scenes {} {
    foreach mode $::modes {
        set_mode $mode
        if {$mode ne [lindex $::modes 0]} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [mode_libraries $corner]
            }
        }
    }
}

proc read_all_modes {} {
    foreach mode $::modes {
        set ::env(SIGNOFF_MODE) $mode
        set_mode $mode
        read_constraints $mode
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc scene_mode {scene} {
    return [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : [lindex $::modes 0]}]
}

proc scene_corner {scene} {
    return [lindex [split $scene _] end]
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

# Arrival at each rising-edge register of a clock, the mean of early and
# late, counted from the clock pin. Clock gates are no registers here.
proc register_arrivals {clock scene} {
    set edge [clock_edge $clock $scene]
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend arrivals [list [expr {($early + $late) / 2 - $edge}] [get_full_name $pin]]
        }
    }
    return $arrivals
}

proc report_clocks {level insertion_limit skew_limit {aim ""}} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set mode [scene_mode $scene]
        set_mode $mode
        foreach clock [all_clocks] {
            set name "$level $mode [scene_corner $scene] [get_name $clock]"
            set arrivals [lsort -real -index 0 [register_arrivals $clock $scene]]
            if {[llength $arrivals] == 0} {
                item FAIL "$name: reaches no register"
                continue
            }
            lassign [lindex $arrivals 0] earliest earliest_pin
            lassign [lindex $arrivals end] latest latest_pin
            set aim_text [expr {$aim eq "" ? "" : [format ", aim %s %s" $aim [expr {$latest <= $aim ? "met" : "missed"}]]}]
            item [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] [format "%s: insertion %.1f ps at %s, over %d registers (at most %s%s)" \
                $name $latest $latest_pin [llength $arrivals] $insertion_limit $aim_text]
            item [expr {$latest - $earliest <= $skew_limit ? "PASS" : "FAIL"}] [format "%s: skew %.1f ps, earliest %.1f ps at %s (at most %s)" \
                $name [expr {$latest - $earliest}] $earliest $earliest_pin $skew_limit]
        }
    }
    set_mode [lindex $::modes 0]
}

puts "Clock arrival at each rising-edge register, the mean of its early and late arrival, from the clock pin"

# Tile, on its own database
if {$level eq "tile"} {
    if {![usable TILE_DB]} {
        item FAIL "tile: no database to time ([expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "TILE_DB unset"}])"
        finish
    }
    read_db $::env(TILE_DB)
    make_scenes
    set_layer_values
    if {[usable TILE_SPEF]} {
        read_spef $::env(TILE_SPEF)
        puts "tile: $::env(TILE_DB) with the extracted parasitics of $::env(TILE_SPEF)"
    } elseif {![catch {estimate_parasitics -global_routing}]} {
        puts "tile: $::env(TILE_DB) with parasitics estimated from the global routes"
    } else {
        estimate_parasitics -placement
        puts "tile: $::env(TILE_DB) with parasitics estimated from the placement, since it has no routes"
    }
    read_all_modes
    report_clocks tile [limit TILE_INSERTION_PS 350] [limit TILE_SKEW_PS 80] [limit TILE_AIM_PS 250]
    finish
}

# Whole hierarchy
# The top's final netlist is linked with the tile's netlist under each
# tile copy, and each copy gets the tile's own parasitics, so every
# register of the eight tiles is timed through its copy's clock pin.
foreach variable {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![usable $variable]} {
        item FAIL "hierarchy: $variable is missing ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
    }
}
if {$failures > 0} {
    finish
}
read_physical_views
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hsr_top
make_scenes
read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_tile$index $::env(TILE_SPEF)
}
puts "hierarchy: $::env(TOP_NETLIST) and $::env(TILE_NETLIST) in u_tile0 to u_tile7,\
    with the extracted parasitics of $::env(TOP_SPEF) and $::env(TILE_SPEF)"
read_all_modes
report_clocks hierarchy [limit TOP_INSERTION_PS 600] [limit TOP_SKEW_PS 100]
finish
