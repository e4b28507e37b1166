# Spare cells, put into free sites of the routed level after its ECO

source [file join [file dirname [info script]] common.tcl]

read_db $results/8_eco.odb
set_layer_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# Module
# Gates in LVT with their own tie cell. Every input, and the flop's clock,
# scan enable and scan input, is tied low and every output is left open.
set module_cells {
    inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    and AND2x2 or OR2x2 aoi AOI21x1 oai OAI21x1 xor XOR2x1 buf BUFx2
    flop SDFHx1 tie TIELOx1
}
foreach {cell base} $module_cells {
    if {[$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
        error "master ${base}_ASAP7_75t_L not found"
    }
}

# Grid points
# The tile takes a 4 x 4 grid over its core. The top's own logic sits in
# its two ends, so each end takes two columns of five modules, and the
# spine one module in the middle of each column's crossbar registers.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set points {}
if {$design eq "hsr_tile"} {
    for {set row 0} {$row < 4} {incr row} {
        for {set column 0} {$column < 4} {incr column} {
            lappend points [list [expr {$core_left + ($column + 0.5) * $core_width / 4}] \
                [expr {$core_bottom + ($row + 0.5) * $core_height / 4}]]
        }
    }
} else {
    set end_width [expr {double($::env(END_WIDTH))}]
    foreach end_left [list $core_left [expr {$core_left + $core_width - $end_width}]] {
        for {set row 0} {$row < 5} {incr row} {
            foreach share {0.25 0.75} {
                lappend points [list [expr {$end_left + $share * $end_width}] \
                    [expr {$core_bottom + ($row + 0.5) * $core_height / 5}]]
            }
        }
    }
    for {set column 0} {$column < 4} {incr column} {
        set upper [[$block findInst u_tile$column] getBBox]
        set lower [[$block findInst u_tile[expr {$column + 4}]] getBBox]
        lappend points [list [ord::dbu_to_microns [expr {([$upper xMin] + [$upper xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$lower yMax] + [$upper yMin]) / 2}]]]
    }
}

# Every cell of the level is locked while the legalizer places the spares
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Modules
global_route -start_incremental
set spares {}
set tie_nets {}
set number 0
foreach point $points {
    set prefix [format spare_%02d $number]
    lassign [lmap value $point {ord::microns_to_dbu $value}] x y
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $tie_net
    foreach {cell base} $module_cells {
        set inst [odb::dbInst_create $block [$db findMaster ${base}_ASAP7_75t_L] ${prefix}_$cell]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$cell eq "tie" || [$iterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        lappend spares $inst
    }
    incr number
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
check_placement -verbose
puts [format "Spare modules: %d, cells: %d" $number [llength $spares]]

# Routes of the tie nets only
global_route -end_incremental
with_output_to_variable routes {
    detailed_route -output_drc $reports/8_spares.drc.rpt
}
puts $routes
set count [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $routes] end]
check_route_violations $count

# Inventory
set inventory [open $reports/spares.tsv w]
puts $inventory "module\tcells\tx_um\ty_um"
for {set module 0} {$module < $number} {incr module} {
    set prefix [format spare_%02d $module]
    set inst [$block findInst ${prefix}_flop]
    puts $inventory [format "%s\t%d\t%.3f\t%.3f" $prefix [expr {[llength $module_cells] / 2}] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}
close $inventory

set stage 8_spares
write_db $results/$stage.odb
write_def $results/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
puts "$stage: [expr {[clock seconds] - $stage_start}] s"
