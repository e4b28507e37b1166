# Flat timing of the top with the tile's netlist in all eight tile copies

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
foreach variable {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL flat timing: $variable is missing ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
        incr failures
    }
}
if {$failures > 0} {
    exit 1
}

# Design
read_physical_views
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hsr_top

# Scenes
# Every scene is made before the parasitics are read, since a scene made
# later has none.
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    if {$mode ne [lindex $modes 0]} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [mode_libraries $corner]
        }
    }
}

# Parasitics
# Each tile copy takes the tile's own extraction under its instance.
read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_tile$index $::env(TILE_SPEF)
}
puts "Netlists: $::env(TOP_NETLIST), $::env(TILE_NETLIST) in u_tile0 to u_tile7"
puts "Parasitics: $::env(TOP_SPEF), $::env(TILE_SPEF) in each tile copy"
report_parasitic_annotation

# Constraints
# They are read after the parasitics with the tree taken as built, so that
# the port budgets count from the registers' mean clock arrival over the
# whole hierarchy.
set ::clock_tree_built 1
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_constraints $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

proc scene_label {scene} {
    set mode [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : [lindex $::modes 0]}]
    return "$mode [lindex [split $scene _] end]"
}

# Slack by mode and corner
set negative {}
puts "\nSlack by mode and corner (ps)"
puts [format "%-14s %9s %11s %9s %11s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [scene_names] {
    set setup [expr {[worst_slack -max -scene $scene]}]
    set hold [expr {[worst_slack -min -scene $scene]}]
    puts [format "%-14s %9.1f %11.1f %9.1f %11.1f" [scene_label $scene] \
        $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    foreach side {setup hold} {
        if {[set $side] < 0} {
            lappend negative "[scene_label $scene] $side"
        }
    }
}

# Five worst paths
# One path an endpoint, over every path group of the scene.
proc worst_paths {scene delay count} {
    set rows {}
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [expr {[$path_end slack] * 1e12}] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "%9.1f  %s -> %s" {*}$row]
    }
}

foreach scene [scene_names] {
    puts "\nFive worst setup paths, [scene_label $scene] (slack in ps, start -> end)"
    worst_paths $scene max 5
    puts "\nFive worst hold paths, [scene_label $scene] (slack in ps, start -> end)"
    worst_paths $scene min 5
}

puts ""
if {[llength $negative] > 0} {
    puts "FAIL flat timing: negative slack in [join $negative {, }]"
    exit 1
}
puts "PASS flat timing: no negative slack in any mode or corner"
