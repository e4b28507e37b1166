# Reconciler top, every mode (SIGNOFF_MODE = func, shift or capture); ps and fF

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture}} {
    error "SIGNOFF_MODE must be func, shift or capture, not '$mode'"
}
set shift_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# The core period comes from the build (CORE_PERIOD_PS), so that every
# stage, check and hand-off view times one grade.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS, the core clock period in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# Clocks
if {$mode eq "shift"} {
    # Column c shifts on scan_clk<c>, rising c ns after scan_clk0.
    #
    # Paths between these clocks stay timed, with no exception. Shift data
    # crosses from column c to c + 1 only through the lockup latch that ends
    # each tile chain, which holds the old bit until 2 ns after its own edge.
    # The functional paths between columns (intake to crossbar, crossbar to
    # merge) are not exercised while scan enable selects the scan inputs, but
    # the timer sees them through the flops' data pins. They are real timing
    # arcs and meet their checks as they stand: a later phase captures at
    # least 1 ns after an earlier one launches, more than the core period,
    # and the hold edge lies at least 1 ns before the launch.
    foreach clock $shift_clocks column {0 1 2 3} {
        set rise [expr {1000 * $column}]
        create_clock -name $clock -period 4000 -waveform [list $rise [expr {$rise + 2000}]] [get_ports $clock]
    }

    # The core clock is held low while shifting. It is never active
    # together with the shift clocks, and each column's OR gate then passes
    # that column's shift clock.
    set_case_analysis 0 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]

    # The shift clocks are held low outside shift, so each column's OR gate
    # passes the core clock.
    set_case_analysis 0 [get_ports $shift_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$mode ne "shift"} {
    # Scan enable is low in functional mode, and a capture cycle is a
    # functional cycle at speed with scan enable low, so both hold it at 0.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Reset
# rst_n is asynchronous and only clears the reset synchronizer. It gets a
# bound of one core period from the pin to the synchronizer in place of a
# port budget, and no hold check, since its release is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# In shift each port is timed from the shift clock of the column whose
# registers it meets, column 0 at the west edge and column 3 at the east
# edge, and every port but scan enable gets 40% of the shift period.
if {$mode eq "shift"} {
    set west [at_mean_arrival scan_clk0]
    set east [at_mean_arrival scan_clk3]
} else {
    set west [at_mean_arrival clk]
    set east $west
}
proc port_budget {clock budget inputs outputs} {
    foreach {side ports} [list input $inputs output $outputs] {
        if {[llength $ports]} {
            set_${side}_delay {*}$clock -max $budget $ports
            set_${side}_delay {*}$clock -min 0 $ports
        }
    }
}

# Rasterizer slots, west edge
port_budget $west [expr {$mode eq "shift" ? 1600 : 356}] \
    [get_ports {rast0_valid rast0_data* rast1_valid rast1_data*}] [get_ports {rast0_ready rast1_ready}]

# Return slots, east edge
port_budget $east [expr {$mode eq "shift" ? 1600 : 445}] \
    [get_ports {ret0_valid ret0_data* ret1_valid ret1_data*}] [get_ports {ret0_ready ret1_ready}]

# Survivor slots, east edge
port_budget $east [expr {$mode eq "shift" ? 1600 : 400}] \
    [get_ports {surv0_ready surv1_ready}] [get_ports {surv0_valid surv0_data* surv1_valid surv1_data*}]

# Scan chains, in at the west edge and out at the east edge
# Outside shift the chain ends carry no data. They get a nominal 10% of the
# core period there, which keeps them timed and leaves the lockup latches,
# which open half a period after the edge, their time.
set budget [expr {$mode eq "shift" ? 1600 : 0.1 * $core_period}]
port_budget $west $budget [get_ports scan_in*] {}
port_budget $east $budget {} [get_ports scan_out*]

# Scan enable in shift
# It may change only after a scan_clk3 edge and must settle at every
# register before the next scan_clk0 edge 1 ns later, so that all columns
# see one value in each shift cycle. It is timed from scan_clk3 with 0.3 ns
# outside, and its tree gets the other 0.7 ns.
if {$mode eq "shift"} {
    port_budget $east 300 [get_ports scan_en] {}
}
