# Setup misses of a level's database at the slow corner, grouped by the part
# of the design that their paths run through

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set stage $::env(SLACK_STAGE)
read_physical_views
load_checkpoint $stage {func capture} [list read_spef $results/$stage.spef]
suppress_message STA 1556

# Classes, first match wins: the start and end of a path, as regular
# expressions on their full names
set classes {
    "sample loop"            {u_quad_stage|u_bank}          {u_bank.*u_sample}
    "tile return path"       {u_ret_stage|u_bank}           {u_bank|u_gather|u_surv_queue}
    "tile input ports"       {^(quad|ret|res|rst)}          {.}
    "tile output ports"      {.}                            {^res_}
    "rasterizer and intake"  {^rast|u_intake}               {u_intake|u_quad_xbar}
    "return intake"          {^ret[01]|u_ret_intake}        {u_ret_intake|u_ret_xbar}
    "crossbars to tiles"     {u_quad_xbar|u_ret_xbar}       {u_tile|u_quad_xbar|u_ret_xbar}
    "tiles to merge"         {u_tile}                       {u_merge}
    "merge"                  {u_merge}                      {u_merge}
    "survivor outputs"       {.}                            {^surv}
}

set limit [expr {[info exists ::env(SLACK_PATHS)] ? $::env(SLACK_PATHS) : 200000}]
set counts [dict create]
set rows {}
foreach scene {ss capture_ss} {
    foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count $limit \
            -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e12}]
        set from [get_full_name [$path_end startpoint]]
        set to [get_full_name [$path_end endpoint]]
        set class other
        foreach {name start end} $classes {
            if {[regexp $start $from] && [regexp $end $to]} {
                set class $name
                break
            }
        }
        set key [list $scene $class]
        if {![dict exists $counts $key]} {
            dict set counts $key [list 0 0.0 0.0 $from $to]
        }
        lassign [dict get $counts $key] count worst total first last
        if {$slack < $worst} {
            set worst $slack
            set first $from
            set last $to
        }
        dict set counts $key [list [incr count] $worst [expr {$total + $slack}] $first $last]
    }
}

puts "\n== Setup misses at SS by class, [expr {$::env(CORE_PERIOD_PS)}] ps, $design $stage"
puts [format "%-11s %-22s %9s %9s %11s  %s" scene class endpoints "WNS" "TNS" "worst path"]
foreach scene {ss capture_ss} {
    puts [format "%-11s %-22s %9s %9.1f %11.1f" $scene "(all)" "" \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    foreach key [dict keys $counts] {
        if {[lindex $key 0] ne $scene} {
            continue
        }
        lassign [dict get $counts $key] count worst total first last
        puts [format "%-11s %-22s %9d %9.1f %11.1f  %s -> %s" $scene [lindex $key 1] $count $worst $total $first $last]
    }
}
