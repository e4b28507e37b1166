# Hold buffers of a layout by the pin they protect
#
# Each hold buffer is followed through any hold buffers after it to the
# pins it drives, and counted by the class of those pins. Run with DB set
# to a database and LEVEL to a label.

read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]} [$inst getName]]
}

proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match scan_* $pin]} {
            return "scan input of a tile"
        }
        return "data input of a tile"
    }
    set name [$master getName]
    if {[string match SDF* $name]} {
        if {$pin eq "SI"} {
            return "scan hop (SI)"
        }
        if {$pin eq "SE"} {
            return "scan enable (SE)"
        }
        return "flop data (D)"
    }
    if {[string match DLL* $name] || [string match DHL* $name]} {
        return "lockup latch"
    }
    if {[string match ICG* $name]} {
        return "clock gate enable"
    }
    return "logic"
}

# Pins behind a hold buffer, through the hold buffers that follow it
proc hold_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend queue $load
            } else {
                lappend sinks [sink_class $iterm]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend sinks "output port"
        }
    }
    return $sinks
}

# Only the first buffer of each chain is counted with its chain's length
set chains [dict create]
set buffers [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
        continue
    }
    set classes [lsort -unique [hold_sinks $inst]]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
    dict incr chains $class
    set length 1
    set next $inst
    while {1} {
        set loads {}
        foreach iterm [[[$next findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 0} {
            break
        }
        incr length [llength $loads]
        set next [lindex $loads 0]
    }
    dict incr buffers $class $length
}

puts [format "\n== Hold buffers of %s by the pins they protect" $::env(LEVEL)]
puts [format "%-40s %8s %8s" class chains buffers]
set counted 0
foreach class [lsort [dict keys $buffers]] {
    puts [format "%-40s %8d %8d" $class [dict get $chains $class] [dict get $buffers $class]]
    incr counted [dict get $buffers $class]
}
puts [format "%-40s %8d %8d" total [tcl::mathop::+ {*}[dict values $chains]] $total]
if {$counted != $total} {
    puts "note: $counted buffers were reached from the first of their chains, of $total"
}
