# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

set top [required SYNTH_TOP]
set out [required SYNTH_OUT]
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries
foreach lib [required SYNTH_LIBS] {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, SDF* are swapped in after the floorplan, and the
# fractional sizes stay barred as in the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# SLVT cells count a fifth larger than their LVT and RVT twins. Without
# that price a third or more of the cells came out SLVT, against a limit
# of 32%, which is checked at the end. Paths aim at 95% of the period, to
# leave about 45 ps for what placement and the clock tree add beyond the
# estimate.
set_layout_estimate -figures {leak_price 0.2 aim 0.95}

# Sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options [required SYNTH_RTL]
set_reset_inputs [required SYNTH_RESET]

# Registers
# Keep every register of the RTL under its own name and polarity, constant
# and equal ones too, so that the equivalence and sign-off checks can pair
# them and the scan swap finds one flop per RTL bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules until the netlist is written, so that their cells can
# be counted and found by their unit's path
set_keep_hierarchy -all -across

# Constraints, in functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff [required SYNTH_SDC]

synthesize -effort high -stages $out/stages

# Netlist
# One flat module, in which every cell name begins with its unit's path
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 5 > $out/timing.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt

# Cells by unit
# Kept modules come in variants (hsr_sample$3) and by parameters
# (hsr_quad_xbar__25c65472), which count as their unit.
set module ""
set report [open $out/cells.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^=== (.*) ===$} $line -> module]} {
        # The closing summary of the whole hierarchy is no module
        if {[llength $module] > 1} {
            set module ""
            continue
        }
        set own($module) 0
        set children($module) {}
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([-0-9.]+)   (\S+)$} $line -> count area name]} {
        if {$area eq "-"} {
            lappend children($module) $name $count
        } elseif {![string match *_ASAP7_75t_* $name]} {
            # A black box, listed as a unit without cells
            lappend children($module) $name $count
            set own($name) 0
            set children($name) {}
        } else {
            incr own($module) $count
        }
    }
}
close $report

proc add_unit {module copies} {
    global own children instances cells
    set unit [regsub {(__[0-9a-f]+)?(\$\d+)?$} $module ""]
    if {![info exists instances($unit)]} {
        set instances($unit) 0
        set cells($unit) 0
    }
    incr instances($unit) $copies
    incr cells($unit) [expr {$copies * $own($module)}]
    foreach {child count} $children($module) {
        add_unit $child [expr {$copies * $count}]
    }
}
add_unit $top 1

set total 0
foreach unit [array names cells] {
    incr total $cells($unit)
}
set table [open $out/units.rpt w]
puts $table [format "%-20s %9s %9s %9s %7s" unit instances cells each share]
foreach unit [lsort [array names cells]] {
    puts $table [format "%-20s %9d %9d %9.1f %6.1f%%" $unit $instances($unit) $cells($unit) \
        [expr {double($cells($unit)) / $instances($unit)}] [expr {100.0 * $cells($unit) / $total}]]
}
puts $table [format "%-20s %9s %9d" total "" $total]
close $table

# Cells by threshold voltage
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set report [open $out/cells_flat.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^\s+(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count suffix]} {
        dict incr flavours [dict get {L LVT R RVT SL SLVT} $suffix] $count
    }
}
close $report
set table [open $out/vt.rpt w]
dict for {flavour count} $flavours {
    puts $table [format "%-5s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $table

# Stop on a netlist over the SLVT limit, or on reports that disagree
set counted 0
dict for {flavour count} $flavours {
    incr counted $count
}
if {$total == 0 || $counted != $total} {
    error "the cell reports disagree: $counted cells by threshold voltage, $total by unit"
}
set slvt_limit [expr {[info exists ::env(SYNTH_SLVT_MAX)] ? $::env(SYNTH_SLVT_MAX) : 32.0}]
set slvt_share [expr {100.0 * [dict get $flavours SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
    error [format "SLVT cells are %.1f%% of all, over the limit of %.1f%%" $slvt_share $slvt_limit]
}
