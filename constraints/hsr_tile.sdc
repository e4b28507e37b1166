# Reconciler tile, every mode (SIGNOFF_MODE = func, shift or capture); ps and fF

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture}} {
    error "SIGNOFF_MODE must be func, shift or capture, not '$mode'"
}

# Clock
# The core period comes from the build (CORE_PERIOD_PS), so that every
# stage, check and hand-off view times one grade. In shift the tile sees
# its column's shift clock on the same pin.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS, the core clock period in ps, is not set"
}
set period [expr {$mode eq "shift" ? 4000 : $::env(CORE_PERIOD_PS)}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set quad_inputs [get_ports {quad_valid quad_clear quad_index* quad_mask* quad_tag* quad_func* quad_bound* quad_depth*}]
set return_inputs [get_ports {ret_valid ret_index* ret_tag* ret_depth*}]
set result_inputs [get_ports res_credit]
set result_outputs [get_ports {res_valid res_index* res_tag* res_mask*}]

# Quad, return and result interfaces, reset
# Every functional input comes from a register in the column's part of the
# spine beside the tile: the crossbar registers for quads and returns, the
# reset stage and the credit register. The result outputs have no register
# beside the tile and drive the merge's buffer at the east end directly.
# The outside gets 40% of the period for a clock-to-output or a setup time
# and the wire to the pin, and the tile keeps 60% for its buffers and for
# the reset tree, which reaches every flop. Shift keeps the same shares of
# its own period.
set budget [expr {0.4 * $period}]
foreach inputs [list $quad_inputs $return_inputs $result_inputs [get_ports rst]] {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
}
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chains
# Outside shift the chain ends carry no data. They get a nominal 10% of the
# period there, which keeps them timed and leaves the lockup latch, which
# opens half a period after the edge, its time.
set budget [expr {($mode eq "shift" ? 0.4 : 0.1) * $period}]
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable in shift
# It is launched after a scan_clk3 edge and must settle at every register
# before the next scan_clk0 edge, 1 ns later. Of that nanosecond 0.3 ns are
# outside the die and 0.3 ns in the top's tree, so the tile of column 0 sees
# it 3.6 ns after its own edge and keeps 0.4 ns.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 3600 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
