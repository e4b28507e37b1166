# Hand-off constraints of one level, mode and corner, and their check

source [file join [file dirname [info script]] common.tcl]

set step $::env(HANDOFF_STEP)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
set sdc $::env(HANDOFF_SDC)
set table $::env(HANDOFF_SLACKS)

proc fail {message} {
    puts stderr "Error: $message"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Final netlist and its parasitics
# A tile under the top is the cell of its Liberty view for this corner,
# which common.tcl has read.
require $::env(HANDOFF_NETLIST)
require $::env(HANDOFF_SPEF)
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Slack table
# Worst setup and hold of the scene, and of the paths through each port, so
# that a changed budget on any one port shows.
proc slack_value {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return [format %.4f $value]
    }
    return none
}

proc write_slacks {path extra} {
    set setup [slack_value [worst_slack -max]]
    set hold [slack_value [worst_slack -min]]
    if {$setup eq "none" || $hold eq "none"} {
        fail "no constrained paths in $::mode at $::corner"
    }
    set lines [list "worst\tsetup\t$setup" "worst\thold\t$hold"]
    foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
        set object [get_ports $port]
        lappend lines "port\t$port\t[slack_value [get_property $object slack_max]]\t[slack_value [get_property $object slack_min]]"
    }
    lappend lines {*}$extra
    set file [open $path w]
    puts $file [join $lines "\n"]
    close $file
    puts "$::design $::mode $::corner: worst setup $setup ps, worst hold $hold ps, [expr {[llength $lines] - 2 - [llength $extra]}] ports"
}

# Check of a written SDC
# The file is read on its own, with no derates, propagation or tree state
# added, so it must carry all of them itself.
if {$step eq "check"} {
    require $sdc
    with_output_to_variable messages {
        read_sdc $sdc
    }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {^\[?(WARNING|ERROR)} $line]} {
            fail "reading $sdc: $line"
        }
    }
    write_slacks $table {}
    exit 0
}

# Project constraints as the flow reads them after the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[llength $::missing_objects] > 0} {
    fail "the constraints name missing objects in $mode"
}

set raw [file rootname $table].raw.sdc
write_sdc -digits 6 $raw

# Reference arrivals
# A budget with -reference_pin counts from that pin's clock arrival. An
# input delay takes the late arrival for setup and the early one for hold.
# An output delay takes the early one for setup and the late one for hold,
# and its path also gets back the clock reconvergence pessimism shared with
# the launching register, which is folded into the number too. Where
# registers with different shared clock paths feed one port, one number
# cannot give each its own credit, so the credit folded in is the one that
# keeps the port's worst slack: the worst slack less the least slack that
# any of its paths has without credit.
proc reference_arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -digits 6 [get_pins $pin]
    }
    set pattern "\\([string map {[ \\[ ] \\]} $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        fail "no rising arrival of $clock at $pin"
    }
    set rise [ps [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

proc output_offset {port side arrivals} {
    lassign $arrivals early late
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [expr {$side eq "max" ? $early : $late}]
    }
    set path [lindex $paths 0]
    set clock [expr {[ps [$path target_clk_arrival]] - [ps [$path target_clk_time]]}]
    set worst [ps [$path slack]]
    set bare $worst
    foreach other [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
        set bare [expr {min($bare, [ps [$other slack]] - abs([ps [$other check_crpr]]))}]
    }
    set pessimism [expr {$worst - $bare}]
    set expected [expr {$side eq "max" ? $early : $late}]
    if {abs($clock - $expected) > 0.01} {
        fail "$port: target clock at [format %.3f $clock] ps, not at the reference arrival [format %.3f $expected] ps"
    }
    return [expr {$side eq "max" ? $clock + $pessimism : $clock - $pessimism}]
}

# Resolved SDC
# Every delay with a reference pin becomes a plain delay on its clock with
# that arrival folded in, one line a port and a side.
set references [dict create]
set body {}
set input [open $raw r]
set started 0
while {[gets $input line] >= 0} {
    if {!$started} {
        set started [string match "current_design *" $line]
        if {!$started} {
            continue
        }
    }
    if {![string match "*-reference_pin*" $line]} {
        lappend body $line
        continue
    }
    set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    if {![regexp $pattern $line -> direction value options pin ports]} {
        fail "can't resolve: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string match "*-clock_fall*" $options]} {
        fail "can't resolve the clock of: $line"
    }
    if {![dict exists $references $clock,$pin]} {
        dict set references $clock,$pin [list $clock $pin {*}[reference_arrival $clock $pin]]
    }
    set arrivals [lrange [dict get $references $clock,$pin] 2 3]
    set sides [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $options]
    set sides [expr {[llength $sides] ? [lmap side $sides {string range [string trim $side] 1 end}] : {min max}}]
    regsub -all {(^| )-(min|max|add_delay)(?= |$)} $options {} options
    foreach side $sides {
        foreach port $ports {
            if {$direction eq "input"} {
                set offset [lindex $arrivals [expr {$side eq "max" ? 1 : 0}]]
                set delay [expr {$value + $offset}]
            } else {
                set delay [expr {$value - [output_offset $port $side $arrivals]}]
            }
            lappend body [format "set_%s_delay %.4f %s -%s -add_delay \[get_ports {%s}\]" \
                $direction $delay [string trim $options] $side $port]
        }
    }
}
close $input

set text [join $body "\n"]
foreach word {-reference_pin source at_mean_arrival ::env SIGNOFF_MODE {[expr}} {
    if {[string first $word $text] >= 0} {
        fail "the resolved SDC still holds '$word'"
    }
}

set header [list "# $design, mode $mode, corner [string toupper $corner]: the project's constraints resolved on the final netlist" \
    "# Port budgets count from the clock arrival at one register of this layout at this corner (ps, early and late):"]
set extra {}
foreach key [lsort [dict keys $references]] {
    lassign [dict get $references $key] clock pin early late
    lappend header [format "#   %s at %s: %.3f, %.3f" $clock $pin $early $late]
    lappend extra [format "reference\t%s\t%s\t%.4f\t%.4f" $clock $pin $early $late]
}
lappend header "# An output delay also holds the clock reconvergence pessimism that the port's worst path shares with that register." \
    "# Times in ps, capacitances in fF." "set_units -time ps -capacitance fF"

file mkdir [file dirname $sdc]
set file [open $sdc w]
puts $file [join [concat $header $body] "\n"]
close $file
puts "Wrote $sdc"

write_slacks $table $extra
