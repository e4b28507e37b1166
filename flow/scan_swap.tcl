# Scan swap: every DFFHQN becomes the SDFH of the same drive and flavour

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 1_floorplan
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# Scan inputs share one low net until the chains are stitched. The net and
# its tie cell are kept from the repairs (dont_touch), which would otherwise
# give every scan input a tie cell of its own for the time being. Stitching
# must lift that hold before it rewires the scan inputs.
set tie_master [[ord::get_db] findMaster $::env(TIE_LOW_CELL)]
set tie_low [odb::dbNet_create $block scan_in_tie_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie findITerm L] connect $tie_low

# The twin has the flop's D, CLK and QN, and adds SE and SI
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_master [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_low
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
puts "Scan swap: $swapped flops"
$tie_low setDoNotTouch 1
$tie setDoNotTouch 1

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $results/2_scan.odb
