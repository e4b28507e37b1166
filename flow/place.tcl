# Placement: global placement as one stage, then repair and legal places

source [file join [file dirname [info script]] common.tcl]

set step $::env(PLACE_STEP)

if {$step eq "global"} {
    load_checkpoint 3_pdn
    set block [ord::get_db_block]

    # Fences guide the first pass. Kept to the end, they doubled the wire
    # length inside the tile's banks and overflowed its vertical layers, so
    # the second pass runs without them from the places of the first. The
    # banks stay in their stripes. The first pass makes no repairs, because
    # its buffers could only go outside the fences.
    if {[llength [$block getRegions]] > 0} {
        global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
        foreach group [$block getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        foreach region [$block getRegions] {
            odb::dbRegion_destroy $region
        }
        global_placement -timing_driven -density $::env(PLACE_DENSITY) -incremental
    } else {
        global_placement -timing_driven -density $::env(PLACE_DENSITY)
    }
    set stage 4_gpl
} else {
    load_checkpoint 4_stitch
    estimate_parasitics -placement

    # Port buffers
    # Every port that switches meets one buffer, as the parent and the
    # port budgets assume. Ports under case analysis are left out here.
    buffer_ports

    # Design rules
    # scan_en is held by case analysis in func mode, which would leave its
    # thousands of loads on the port. It gets its tree here all the same.
    repair_design -case_ports
    detailed_placement
    check_placement -verbose
    set stage 5_place
}

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
source [file join [file dirname [info script]] report.tcl]
