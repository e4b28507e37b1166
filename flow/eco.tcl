# ECO on the routed database: setup and hold repair on extracted parasitics,
# then new routes for the nets it touched

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set modes {func shift}
load_checkpoint 8_route $modes [list read_spef $results/8_route.spef]
set block [ord::get_db_block]

# Cells the ECO may use
# The stages before it keep SLVT cells and scan flops out of repair. Here
# they may swap to SLVT, on the failing cones only, within the cap below.
set_dont_use {DFFHQx4_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
unset_dont_use {SDFH*_ASAP7_75t_* *_ASAP7_75t_SL}
set slvt_cap 0.32

# Cells before the ECO
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set before [cell_masters]

# Setup, then hold in every mode at SS and FF
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
set after_setup [cell_masters]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set after [cell_masters]

# Changes by kind
# A Vt swap keeps the cell's name but for the flavour suffix, a resize
# changes its drive, and cells new after a repair are its buffers.
proc base_name {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}
set changes [dict create "Vt swaps" 0 "resized" 0 "setup buffers" 0 "hold buffers" 0 "removed" 0]
set touched {}
dict for {name master} $after {
    if {![dict exists $before $name]} {
        dict incr changes [expr {[dict exists $after_setup $name] ? "setup buffers" : "hold buffers"}]
        lappend touched $name
    } elseif {[dict get $before $name] ne $master} {
        dict incr changes [expr {[base_name [dict get $before $name]] eq [base_name $master] ? "Vt swaps" : "resized"}]
        lappend touched $name
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        dict incr changes removed
    }
}
set eco_report "\n== ECO changes\n"
dict for {kind count} $changes {
    append eco_report [format "%-14s %6d\n" $kind $count]
}
puts $eco_report

# SLVT share
set slvt 0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
append eco_report [format "SLVT share %.2f%% of %d cells (at most %.0f%%)\n" \
    [expr {100.0 * $slvt / $counted}] $counted [expr {100 * $slvt_cap}]]
if {$slvt > $slvt_cap * $counted} {
    puts $eco_report
    error "the ECO leaves more SLVT cells than the cap allows"
}

# Placement of new and resized cells
# Every other cell is locked while the legalizer runs, so that only the
# changed cells move, and is released afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routes of the touched nets
# Every net on a changed cell loses its detailed wires and is routed again
# from new guides. The rest of the routing stays as it is.
set nets {}
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
append eco_report "Nets routed again: [dict size $nets]\n"
with_output_to_variable routes {
    detailed_route -output_drc $reports/8_eco.drc.rpt
}
puts $routes
set count [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $routes] end]
set routing "$eco_report\n== Detailed routes\nViolations left: $count\n"

# The database and DEF go out before extraction, which drops the router's
# patches.
set stage 8_eco
write_db $results/$stage.odb
write_def $results/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
set parasitics [list read_spef $results/$stage.spef]

source [file join [file dirname [info script]] report.tcl]
