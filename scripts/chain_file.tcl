# Scan chains of a level in shift order, as JSON, traced in the final database

set design $::env(DESIGN)
set output $::env(CHAIN_FILE)

proc fail {message} {
    puts stderr "Error: $message"
    exit 1
}

proc open_database {path} {
    if {![file exists $path]} {
        fail "database $path is missing"
    }
    if {[ord::db_has_tech]} {
        ord::clear
    }
    read_db $path
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Clock ports behind a clock pin
# The search goes back through buffers and the tree, through a clock gate's
# CLK only, and through both inputs of a column's clock OR, so it ends at
# clk in the tile and at clk and one scan_clk<c> at the top.
proc clock_ports {net} {
    set ports {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 256} {
            fail "clock of net [$net getName] not found within 256 nets"
        }
        set source [driver $net]
        if {$source eq ""} {
            foreach port [$net getBTerms] {
                lappend ports [$port getName]
            }
            continue
        }
        set inst [$source getInst]
        set gate [$inst findITerm CLK]
        set inputs [expr {$gate ne "NULL" ? [list $gate] : [signal_inputs $inst]}]
        if {[llength $inputs] > 2} {
            fail "clock of net [$net getName] passes [plain_name $inst] with [llength $inputs] inputs"
        }
        foreach iterm $inputs {
            lappend queue [$iterm getNet]
        }
    }
    return [lsort -unique $ports]
}

# Shift phase: the column's scan clock at the top, the tile clock in a tile
proc phase {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "clock pin of [plain_name [$iterm getInst]] is unconnected"
    }
    set ports [clock_ports [$iterm getNet]]
    set scan [lsearch -all -inline -regexp $ports {^scan_clk\d+$}]
    if {[llength $scan] == 1} {
        return [lindex $scan 0]
    }
    if {$ports eq {clk}} {
        return clk
    }
    fail "clock pin of [plain_name [$iterm getInst]] is reached from [join $ports {, }]"
}

proc scan_outputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    if {[llength $ports] == 0} {
        fail "$::design has no scan_out ports"
    }
    return [lsort -integer -index 0 $ports]
}

# One chain, from its scan_out port back to its scan_in port
# Returns the scan_in port, the number of inversions and the cells in shift
# order, each {kind instance-name clock tile tile-chain}. The chains of a
# tile instance are taken from tile_chains.
proc trace {scan_out tile_chains} {
    set cells {}
    set inversions 0
    set net [$scan_out getNet]
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            fail "[$scan_out getName] meets an unconnected pin"
        }
        if {[dict exists $seen [$net getName]]} {
            fail "[$scan_out getName] runs in a loop"
        }
        dict set seen [$net getName] 1
        set source [driver $net]
        if {$source eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [list [$port getName] $inversions [lreverse $cells]]
                }
            }
            fail "[$scan_out getName] meets the undriven net [$net getName]"
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        set pin [[$source getMTerm] getName]
        if {[$master isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> index] || ![dict exists $tile_chains $index]} {
                fail "[$scan_out getName] leaves [plain_name $inst] at $pin"
            }
            set clock [phase [$inst findITerm clk]]
            lassign [dict get $tile_chains $index] tile_inversions tile_cells
            foreach cell [lreverse $tile_cells] {
                lassign $cell kind name
                lappend cells [list $kind $name $clock [plain_name $inst] $index]
            }
            incr inversions $tile_inversions
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend cells [list "scan flop" [plain_name $inst] [phase [$inst findITerm CLK]] "" ""]
            incr inversions [expr {$pin eq "QN"}]
            set net [[$inst findITerm SI] getNet]
        } elseif {[$master isSequential]} {
            if {![regexp {^D[HL]Lx} [$master getName]] || [$inst findITerm D] eq "NULL"} {
                fail "[$scan_out getName] passes [plain_name $inst] ([$master getName]), a register that is no scan cell"
            }
            lappend cells [list "lockup latch" [plain_name $inst] [phase [$inst findITerm CLK]] "" ""]
            set net [[$inst findITerm D] getNet]
        } else {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                fail "[$scan_out getName] passes [plain_name $inst] ([$master getName]), which is no scan cell or buffer"
            }
            incr inversions [regexp {^(INV|CKINV)} [$master getName]]
            set net [[lindex $inputs 0] getNet]
        }
    }
}

# Chains of the open database, {index {scan_in scan_out inversions cells}}
proc chains {tile_chains} {
    set found [dict create]
    foreach entry [scan_outputs] {
        lassign $entry index scan_out
        dict set found $index [list {*}[trace $scan_out $tile_chains] [$scan_out getName]]
    }
    return $found
}

# JSON
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc cell_json {position cell} {
    lassign $cell kind name clock tile index
    set fields [list "\"position\": $position" "\"kind\": [quoted $kind]" "\"cell\": [quoted $name]" \
        "\"clock\": [quoted $clock]"]
    if {$tile ne ""} {
        lappend fields "\"tile\": [quoted $tile]" "\"tile_chain\": $index"
    }
    return "{[join $fields {, }]}"
}

proc chain_json {index chain} {
    lassign $chain scan_in inversions cells scan_out
    set length 0
    set latches 0
    foreach cell $cells {
        switch [lindex $cell 0] {
            "scan flop" {incr length}
            "lockup latch" {incr latches}
        }
    }
    set lines {}
    set position 0
    foreach cell $cells {
        lappend lines "      [cell_json [incr position] $cell]"
    }
    set head [format "    \{\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"lockup_latches\": %d, \"inverted\": %s," \
        $index [quoted $scan_in] [quoted $scan_out] $length $latches [expr {$inversions % 2 ? "true" : "false"}]]
    return "$head\n     \"cells\": \[\n[join $lines ",\n"]\n     \]\}"
}

# Levels
# A tile's chains are traced first. At the top each tile instance stands
# for the chain of its own that joins scan_in[i] to scan_out[i].
set tile_chains [dict create]
if {$design eq "hsr_top"} {
    open_database $::env(TILE_CHAIN_DB)
    dict for {index chain} [chains {}] {
        lassign $chain scan_in inversions cells
        dict set tile_chains $index [list $inversions [lmap cell $cells {lrange $cell 0 1}]]
    }
}
open_database $::env(CHAIN_DB)
set found [chains $tile_chains]

set text "{\"design\": [quoted $design],\n"
append text " \"order\": \"shift order, from scan_in to scan_out; length counts the scan flops\",\n"
append text " \"chains\": \[\n"
append text [join [lmap index [dict keys $found] {chain_json $index [dict get $found $index]}] ",\n"]
append text "\n \]}\n"

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file $text
close $file
set lengths [lsort -integer -unique [lmap index [dict keys $found] {
    llength [lsearch -all -index 0 [lindex [dict get $found $index] 2] "scan flop"]
}]]
puts "Wrote $output: [dict size $found] chains of [join $lengths {, }] scan flops"
