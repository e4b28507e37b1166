# ECO on the routed database: setup repair, power recovery and hold repair
# on extracted parasitics, then new routes for the nets it touched

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set modes {func shift}
load_checkpoint 8_route $modes [list read_spef $results/8_route.spef]
set block [ord::get_db_block]

# Cells the ECO may use
# The stages before it keep SLVT cells and scan flops out of repair. Here
# repairs and power recovery may use them, SLVT's fractional sizes among
# them, within the cap below. The router's count of violations left is
# checked after the ECO's routes. The delay cells stay barred: freed with
# the rest of SLVT, they took the place of the tile's output port buffers
# in power recovery, 30 ps slower than the buffers they replaced.
set_dont_use {DFFHQx4_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
unset_dont_use {SDFH*_ASAP7_75t_* *_ASAP7_75t_SL}
set_dont_use {HB*_ASAP7_75t_SL}
set slvt_cap 0.32

# Cells before the ECO
set before [cell_masters]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set nets_before [$inst getName] [signal_nets $inst]
}

# Setup, then power recovery, then hold in every mode at SS and FF
# Recovery here keeps a wider margin than setup repair, because the nets
# of the cells it changes are routed again afterwards.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
set after_setup [cell_masters]
recover_power $::env(ECO_RECOVERY_MARGIN)

# Port cells keep their masters
# Recovery sees only this level's own budgets. In the tile it took the
# lockup latches, which drive the chain ends to the top's scan outputs,
# from DLLx2 in LVT to DLLx1 in RVT, and the top's nominal budget on those
# outputs then failed by 18 ps. Lockup latches and port buffers go back to
# the masters they had before recovery.
set restored 0
dict for {name master} $after_setup {
    set inst [$block findInst $name]
    if {[regexp {^(scan_lockup|input|output)[0-9]} $name] && $inst ne "NULL" \
            && [[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "Port cells restored after recovery: $restored"
set after_recovery [cell_masters]
repair_hold $::env(ECO_HOLD_MARGIN)
set after [cell_masters]

set eco_report "\n== ECO changes\n[change_table [list setup $before $after_setup "power recovery" $after_setup $after_recovery hold $after_recovery $after]]Port cells restored after recovery: $restored\n"

set touched [dict create]
dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
        dict set touched $name 1
    }
}
set removed_nets {}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        lappend removed_nets {*}[dict get $nets_before $name]
    }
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
    if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach name [dict keys $touched] {
    foreach net_name [signal_nets [$block findInst $name]] {
        dict set nets $net_name [$block findNet $net_name]
    }
}
foreach net_name $removed_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        dict set nets $net_name $net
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
check_route_violations $count

# The database and DEF go out before extraction, which drops the router's
# patches.
set stage 8_eco
write_db $results/$stage.odb
write_def $results/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
set parasitics [list read_spef $results/$stage.spef]

source [file join [file dirname [info script]] report.tcl]
