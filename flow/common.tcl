# Libraries, corners and wire values shared by every stage

set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}

# Corners
# A session times the corners named in CORNERS, both by default. The block
# views are written one corner a session, because a second corner loaded
# beside the first leaks its clock-to-output into the model.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners

proc corner_libraries {corner} {
    set process [dict get {ss SS ff FF tt TT} $corner]
    set libraries {}
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach flavour {RVT LVT SLVT} {
            # The kit ships a second SIMPLE_RVT_FF file. The first by name
            # is the one its platform reads.
            set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_*.lib*]]
            lappend libraries [lindex $files 0]
        }
    }
    return $libraries
}

foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    set variable MACRO_LIBS_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        foreach library $::env($variable) {
            read_liberty -corner $corner $library
        }
    }
}

# Physical views
proc read_physical_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
}

proc load_checkpoint {name {modes func} {parasitics ""}} {
    read_db $::results/$name.odb
    read_modes $modes $parasitics
}

# Constraints
# Warnings that the constraints name something missing are kept for the
# checks in report.tcl.
set ::missing_objects {}

proc read_constraints {{mode ""}} {
    set options [expr {$mode eq "" ? "" : [list -mode $mode]}]
    with_output_to_variable messages {
        read_sdc {*}$options $::env(SDC_FILE)
    }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING STA-\d+.*(not found|does nothing)} $line]} {
            lappend ::missing_objects $line
        }
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# Modes
# The first mode takes the corners' own scenes, and every later one gets a
# scene per corner named MODE_CORNER. Once the tree is built, the
# constraints are read with clock_tree_built set, so that the port budgets
# count from the registers' mean clock arrival. That arrival is measured
# in each mode's own scenes with their parasitics, so the scenes are made
# and the parasitics set before any constraints are read.
proc read_modes {modes {parasitics ""}} {
    set known [lmap mode [get_modes] {get_name $mode}]
    foreach mode $modes {
        if {$mode in $known} {
            continue
        }
        if {$known eq {default}} {
            set_mode $mode
            set known $mode
            continue
        }
        set_mode $mode
        lappend known $mode
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [mode_libraries $corner]
        }
    }
    set_layer_values
    if {$parasitics ne ""} {
        uplevel #0 $parasitics
    }
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        read_constraints $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $modes 0]
    set ::env(SIGNOFF_MODE) [lindex $modes 0]
}

proc mode_libraries {corner} {
    set libraries [corner_libraries $corner]
    set variable MACRO_LIBS_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        lappend libraries {*}$::env($variable)
    }
    return $libraries
}

# Wire values
# Clock nets are estimated on M5, where the tree's trunks go, since the
# platform's average gives them 2.7 times the resistance. M8 and M9 have no
# values in the kit, so they get the extraction rules' figures.
proc set_layer_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layers {M2 M3}
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cells that the repairs may not use
# Flops go through the scan swap, fractional sizes crowd the pins, and
# SLVT is left to synthesis, which keeps its share under the limit.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL}

# Hold repair
# Hold repair may also use the kit's delay cells (HB1xp67 to HB4xp67),
# which the list above bars with the other fractional sizes. One HB4xp67
# gives about as much delay at the fast corner as two BUFx2 in a row, at
# 70% of their area and with one output switching in place of two.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} {
        set margin $::env(HOLD_MARGIN)
    }
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_ARGS)
    set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Power recovery
# Paths with setup slack beyond the margin give it up for smaller cells
# and other thresholds. It runs ahead of hold repair, which then mends any
# end that a slower cell took below the hold margin. POWER_RECOVERY is the
# share of paths with slack that it works on; 0 leaves it out.
proc recover_power {margin} {
    if {$::env(POWER_RECOVERY) > 0} {
        repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $margin {*}$::env(RECOVERY_ARGS)
    }
}

# Changes that repairs make
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A Vt swap keeps the cell's name but for the flavour suffix, a resize
# changes its drive, and cells new after a step are its buffers.
proc base_name {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc changes {from to} {
    set counts [dict create "Vt swaps" 0 "resized" 0 "buffers" 0 "removed" 0]
    dict for {name master} $to {
        if {![dict exists $from $name]} {
            dict incr counts buffers
        } elseif {[dict get $from $name] ne $master} {
            dict incr counts [expr {[base_name [dict get $from $name]] eq [base_name $master] ? "Vt swaps" : "resized"}]
        }
    }
    dict for {name master} $from {
        if {![dict exists $to $name]} {
            dict incr counts removed
        }
    }
    return $counts
}

# Table of changes, from a list of step names each with the masters before
# and after it
proc change_table {steps} {
    set table [format "%-16s %8s %8s %8s %8s\n" step "Vt swaps" resized buffers removed]
    foreach {step from to} $steps {
        append table [format "%-16s %8d %8d %8d %8d\n" $step {*}[dict values [changes $from $to]]]
    }
    return $table
}

# Fences
# A fence guides the first pass of global placement, which releases it.
proc fence {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Fence %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $cells] {*}$box]
}

# Scan twin of a flop
proc scan_master {master} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    return ""
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Placement grid
# Outlines and macro places keep to a step that is a whole number of sites
# and of the M3 and M5 pitches, so that a block's pins land on its parent's
# tracks.
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc placement_site {} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $::env(PLACE_SITE)]
        if {$site ne "NULL" && $site ne ""} {
            return $site
        }
    }
    error "site $::env(PLACE_SITE) not found"
}

proc placement_step {} {
    set tech [[ord::get_db] getTech]
    set step [[placement_site] getWidth]
    foreach name {M3 M5} {
        set pitch [[$tech findLayer $name] getPitch]
        set step [expr {$step * $pitch / [gcd $step $pitch]}]
    }
    return [ord::dbu_to_microns $step]
}

proc row_height {} {
    return [ord::dbu_to_microns [[placement_site] getHeight]]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Router violations
# The router ends without an error when it leaves violations, so a stage
# stops here when the count is not 0 or could not be read from its log.
proc check_route_violations {count} {
    if {![string is integer -strict $count]} {
        error "the router's count of violations left could not be read"
    }
    if {$count != 0} {
        error "the router left $count violations"
    }
}
