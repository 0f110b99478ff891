# Reorder buffer slice constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rob_slice.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "rob_slice.sdc: unknown SIGNOFF_MODE $mode"
}

# Clock
if {$mode eq "func"} {
  set core_period 909
} else {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM variation
# The SRAM views are typical only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan mode
# Functional mode holds the scan enable off and shift mode holds it on. The flow sets SCAN_ENABLE_FREE to leave
# the scan enable free in functional mode, so that repair also sees the shift paths.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {$mode eq "func" && !$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written with SDC_NO_DRIVERS set, because the view writer would add the clock
# port's driver to every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Port budgets
#
# Every slice port is registered on both sides of the slice edge: a register in the top's spine and a
# register in the slice's logic band. A path across the edge therefore has one core cycle, 909 ps less
# 25 ps of setup uncertainty, or 884 ps, shared between the two levels. Port delays count from the mean
# clock arrival at the slice's registers, to which the top balances its own tree.
#
# The top takes 500 ps of it. That covers the clock-to-output of its spine register (about 60 ps at the
# slow corner with derates) and the buffered route along the spine to the slice's pin edge. The longest
# such route runs from a register at the middle of a slice column to a pin near its corner, about half
# the slice width (95 um) along the spine and up to the spine's height (90 um) across it.
#
# The slice keeps the other 384 ps. Its registers stand in the 42 um logic band next to the pins, so an
# input needs a short route, one or two buffers and a setup time, and an output a clock-to-output and
# the same route back. The shares are equal for inputs and outputs because the two directions see the
# same wires.
#
# The hold budgets are 0 ps: the top's register may sit at the pin and switch right after the mean
# clock arrival.
#
# In shift mode every port gets 2 ns of the 10 ns period each way, as at the top.
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
if {$mode eq "func"} {
  set spine_share 500
} else {
  set spine_share 2000
}
set_input_delay {*}$core_clock -max $spine_share $slice_inputs
set_input_delay {*}$core_clock -min 0 $slice_inputs
set_output_delay {*}$core_clock -max $spine_share $slice_outputs
set_output_delay {*}$core_clock -min 0 $slice_outputs

# Scan ports in functional mode
# With scan_en held at 0 every scan flop takes its functional input, so nothing that enters at scan_in
# reaches a register, and scan_out carries no functional value. Their paths exist only in shift mode,
# where they are timed against the shift budgets.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
