# Worst setup and hold paths through the pins that the ECO prebin changed,
# on the base's or the variant's final database. The first mode's scenes
# are named by corner alone.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
read_db $::env(PATHS_DB)
read_modes {func shift} [list read_spef $::env(PATHS_SPEF)]

foreach pin $::env(PATHS_PINS) {
    if {[llength [get_pins -quiet $pin]] == 0} {
        puts [format "%-44s not in this design" $pin]
        continue
    }
    foreach mode {func shift} {
        foreach corner {ss ff} {
            foreach {kind delay} {setup max hold min} {
                with_output_to_variable text {
                    report_checks -through [get_pins $pin] -path_delay $delay -scenes [expr {$mode eq "func" ? $corner : "${mode}_$corner"}] \
                        -format summary -group_path_count 1
                }
                set lines [split $text "\n"]
                set line [lindex $lines [expr {[lsearch -regexp $lines {^-+$}] + 1}]]
                regsub -all { \([A-Za-z0-9_]+\)} $line {} line
                puts [format "%-36s %-5s %-2s %-5s %s" $pin $mode $corner $kind [expr {[llength $lines] > 2 ? [string trim $line] : "no path"}]]
            }
        }
    }
}
