# One fault in a copy of a level's database, for the floorplan check to find

set fault $::env(FAULT)
set source_dir $::env(SOURCE_DIR)
set target_dir $::env(TARGET_DIR)

# The utilization at start is judged on the scan swap's database, and
# every other item on the stage given.
set stage [expr {$fault eq "utilization" ? "2_scan" : $::env(STAGE)}]
set routed [expr {$stage in {8_route 9_final}}]
read_db $source_dir/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Chain elements from scan_out back to scan_in, each {kind instance index}
proc chain_back {index} {
    set elements {}
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    while {[set source [driver $net]] ne ""} {
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            regexp {\[(\d+)\]} [[$source getMTerm] getName] -> chain
            lappend elements [list block $inst $chain]
            set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            lappend elements [list flop $inst ""]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^DLL} [$master getName]]} {
            lappend elements [list latch $inst ""]
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $elements
}

proc move_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Moves a port's pin to a box of the given layer at the given place
proc move_pin {name layer x y width height} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x $y [expr {$x + $width}] [expr {$y + $height}]
    $pin setPlacementStatus FIRM
}

proc signal_net {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return $net
        }
    }
    return [lindex [[ord::get_db_block] getNets] 0]
}

proc swap_to_slvt {share} {
    set count 0
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        # Spares are dont_touch and keep their masters
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] \
                || [$inst isDoNotTouch]} {
            continue
        }
        incr count
        if {$swapped < $share * $count} {
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
    }
    puts "$swapped cells made SLVT"
}

set die [$block getDieArea]
switch $fault {
    utilization {
        # Unplaced cells worth three points of the core
        set core [$block getCoreArea]
        set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        set count [expr {int(0.03 * [$core dx] * double([$core dy]) / $cell_area) + 1}]
        for {set i 0} {$i < $count} {incr i} {
            odb::dbInst_create $block $master fault_cell$i
        }
    }
    outline {
        $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 8.64]}]]
    }
    tile_pins {
        move_pin quad_valid M5 [expr {[$die xMin] + [dbu 20]}] [expr {[$die yMax] - [dbu 0.5]}] [dbu 0.024] [dbu 0.5]
    }
    tile_layers {
        # A wire on M7 once routed, else a pin
        if {$routed} {
            set wire [odb::dbSWire_create [signal_net] ROUTED]
            odb::dbSBox_create $wire [$tech findLayer M7] [dbu 10] [dbu 10] [dbu 20] [dbu 10.5] STRIPE
        } else {
            move_pin quad_valid M7 [expr {[$die xMin] + [dbu 20]}] [$die yMin] [dbu 0.032] [dbu 0.5]
        }
    }
    tile_power_pins {
        set pin [lindex [[$block findBTerm VDD] getBPins] 0]
        odb::dbBox_create $pin [$tech findLayer M5] [dbu 10] [dbu 10] [dbu 11] [dbu 11]
    }
    slvt {
        swap_to_slvt 0.4
    }
    top_cells {
        # Unplaced buffers up to one over the cap on the top's own cells
        set cells 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
                    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                incr cells
            }
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        for {set i $cells} {$i <= 20000} {incr i} {
            odb::dbInst_create $block $master fault_cell$i
        }
    }
    tile_balance {
        # Chain 0 loses two flops: the flop after them takes the scan
        # input of the first.
        set flops [lsearch -all -inline -index 0 [chain_back 0] flop]
        move_input [[lindex $flops 9 1] findITerm SI] [[[lindex $flops 11 1] findITerm SI] getNet]
    }
    tile_latch {
        set latch [lindex [chain_back 1] 0 1]
        set port [$block findBTerm "scan_out\[1\]"]
        $port disconnect
        $port connect [[$latch findITerm D] getNet]
    }
    top_pins {
        move_pin rast0_valid M4 [expr {[$die xMax] - [dbu 0.5]}] [expr {[$die yMin] + [dbu 60]}] [dbu 0.5] [dbu 0.024]
    }
    orientation {
        set tile [$block findInst u_tile5]
        $tile setPlacementStatus PLACED
        $tile setOrient R0
        $tile setPlacementStatus FIRM
    }
    channel {
        set tile [$block findInst u_tile1]
        $tile setPlacementStatus PLACED
        lassign [$tile getLocation] x y
        $tile setLocation [expr {$x + [dbu 10]}] $y
        $tile setPlacementStatus FIRM
    }
    top_layers {
        if {$routed} {
            set wire [odb::dbSWire_create [signal_net] ROUTED]
            odb::dbSBox_create $wire [$tech findLayer M8] [dbu 10] [dbu 10] [dbu 20] [dbu 10.5] STRIPE
        } else {
            move_pin clk M8 [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin] [dbu 0.064] [dbu 0.5]
        }
    }
    top_supply_pins {
        set pin [lindex [[$block findBTerm VDD] getBPins] 0]
        odb::dbBox_create $pin [$tech findLayer M7] [dbu 10] [dbu 10] [dbu 11] [dbu 11]
    }
    top_balance {
        # Chain 0 loses two of the top's flops in column 3, the last
        # column it passes.
        set flops [lsearch -all -inline -index 0 [chain_back 0] flop]
        move_input [[lindex $flops 2 1] findITerm SI] [[[lindex $flops 4 1] findITerm SI] getNet]
    }
    crossing {
        # Chain 2 goes from column 0's flops straight to column 1's,
        # past the column 0 tile and its lockup latch.
        set elements [chain_back 2]
        set at [lsearch -index 1 $elements [$block findInst u_tile0]]
        set tile_in [[lindex $elements $at 1] findITerm "scan_in\[[lindex $elements $at 2]\]"]
        move_input [[lindex $elements [expr {$at - 1}] 1] findITerm SI] [$tile_in getNet]
    }
    phase_skip {
        # Chain 3 leaves the column 0 tile straight for column 2's flops,
        # with a latch but a phase too far.
        set elements [chain_back 3]
        set first [lsearch -index 1 $elements [$block findInst u_tile0]]
        set second [lsearch -index 1 $elements [$block findInst u_tile1]]
        set after_first [[lindex $elements [expr {$first - 1}] 1] findITerm SI]
        move_input [[lindex $elements [expr {$second - 1}] 1] findITerm SI] [$after_first getNet]
    }
    spare_missing {
        set inst [$block findInst spare_03_xor]
        $inst setDoNotTouch 0
        [$block findNet spare_03_low] setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    spare_tie {
        set inst [$block findInst spare_05_nand1]
        $inst setDoNotTouch 0
        [$block findNet spare_05_low] setDoNotTouch 0
        set iterm [$inst findITerm B]
        $iterm disconnect
        $iterm connect [signal_net]
    }
    spare_placed {
        [$block findInst spare_07_flop] setPlacementStatus PLACED
    }
    default {
        error "unknown fault $fault"
    }
}

# The target is a link to the good database until now
set target $target_dir/$stage.odb
if {![catch {file type $target}]} {
    file delete $target
}
write_db $target
puts "Fault $fault written to $target"
