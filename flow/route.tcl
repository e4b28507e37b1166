# Routing: global routes with repairs on their parasitics, then detailed routes

source [file join [file dirname [info script]] common.tcl]

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
set modes {func shift}

if {$step eq "global"} {
    load_checkpoint 6_cts $modes {estimate_parasitics -placement}
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    # Global routes
    # An overflow stops the stage here, because detailed routing would not
    # close on it.
    with_output_to_variable routes {
        global_route -verbose -congestion_report_file $reports/7_grt.congestion.rpt
    }
    puts $routes
    set routing "\n== Global routes\n"
    foreach line [split $routes "\n"] {
        if {[regexp {^(Layer|M[0-9]|Total)\s|GRT-9011|GRT-0018} $line]} {
            append routing $line "\n"
        }
    }

    # Repairs on the routes' parasitics
    # Slew and load were repaired after the tree, and no net breaks a limit
    # on the routes. A design repair here buffered some 5,500 top nets into
    # and across the tiles for sharper edges than any limit asks, and took
    # the room in the spine that hold repair needs, so it is left out.
    estimate_parasitics -global_routing
    global_route -start_incremental
    set before [cell_masters]
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) {*}$::env(GRT_SETUP_ARGS)
    set after_setup [cell_masters]
    repair_hold
    set after [cell_masters]
    append routing "\n== Repair changes\n[change_table [list setup $before $after_setup hold $after_setup $after]]"
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    set stage 7_grt
    write_db $results/$stage.odb
    set parasitics {estimate_parasitics -global_routing}
} else {
    load_checkpoint 7_grt $modes {estimate_parasitics -global_routing}

    # Detailed routes
    with_output_to_variable routes {
        detailed_route -output_drc $reports/8_route.drc.rpt
    }
    puts $routes
    set count [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $routes] end]
    set routing "\n== Detailed routes\nViolations left: $count\n"
    check_route_violations $count

    # The database and DEF go out before extraction, which drops the
    # router's patches.
    set stage 8_route
    write_db $results/$stage.odb
    write_def $results/$stage.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$stage.spef
    set parasitics [list read_spef $results/$stage.spef]
}

source [file join [file dirname [info script]] report.tcl]
