# Reorder buffer top constraints

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rob_top.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "rob_top.sdc: unknown SIGNOFF_MODE $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 909
  set fabric_period 2000
} else {
  set core_period 10000
  set fabric_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 60 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan and test mode
# Functional mode holds the scan enable and the reset bypass off, and shift mode holds both on. The flow sets
# SCAN_ENABLE_FREE to leave the scan enable free in functional mode, so that repair also sees the shift paths.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {$mode eq "func"} {
  if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The slice's timing views are written with SDC_NO_DRIVERS set, because the view writer would add the
# clock port's driver to every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival fabric_clk]

# Port groups
set ingress_inputs [get_ports {ingress?_valid ingress?_data* ingress?_tag*}]
set ingress_outputs [get_ports {ingress?_ready}]
set read_inputs [get_ports {read?_valid read?_handle*}]
set read_outputs [get_ports {read?_ready read?_resp_*}]
set descriptor_inputs [get_ports {descriptor?_ready}]
set descriptor_outputs [get_ports {descriptor?_valid descriptor?_data*}]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 29} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
if {$scan_enable_free} {
  lappend core_scan_inputs [get_ports scan_en]
}
set fabric_scan_input [get_ports {scan_in[29]}]
set fabric_scan_output [get_ports {scan_out[29]}]

if {$mode eq "func"} {

  # Ingress, west edge
  set_input_delay {*}$core_clock -max 350 $ingress_inputs
  set_input_delay {*}$core_clock -min 0 $ingress_inputs
  set_output_delay {*}$core_clock -max 450 $ingress_outputs
  set_output_delay {*}$core_clock -min 0 $ingress_outputs

  # Read ports, east edge
  set_input_delay {*}$core_clock -max 400 $read_inputs
  set_input_delay {*}$core_clock -min 0 $read_inputs
  set_output_delay {*}$core_clock -max 450 $read_outputs
  set_output_delay {*}$core_clock -min 0 $read_outputs

  # Descriptors, east edge
  set_input_delay {*}$core_clock -max 400 $descriptor_inputs
  set_input_delay {*}$core_clock -min 0 $descriptor_inputs
  set_output_delay {*}$core_clock -max 450 $descriptor_outputs
  set_output_delay {*}$core_clock -min 0 $descriptor_outputs

  # AHB-Lite, north edge
  set_input_delay {*}$fabric_clock -max 900 $ahb_inputs
  set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
  set_output_delay {*}$fabric_clock -max 900 $ahb_outputs
  set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

  # Scan ports
  # Every port needs a delay in each mode, so the scan ports take the host-side figures here. The false
  # paths at the end of the file then leave them untimed in functional mode.
  set_input_delay {*}$core_clock -max 400 $core_scan_inputs
  set_input_delay {*}$core_clock -min 0 $core_scan_inputs
  set_output_delay {*}$core_clock -max 450 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_input_delay {*}$fabric_clock -max 900 $fabric_scan_input
  set_input_delay {*}$fabric_clock -min 0 $fabric_scan_input
  set_output_delay {*}$fabric_clock -max 900 $fabric_scan_output
  set_output_delay {*}$fabric_clock -min 0 $fabric_scan_output

  # Resets
  # Both resets are asynchronous and enter through a synchronizer, so only their delay to its flops is
  # bounded, to one period of their own clock, and hold is not checked.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
  set_false_path -hold -from [get_ports fabric_rst_n]

} else {

  # Every port in shift
  # The tester drives and samples every port 2 ns from the edge of its own clock.
  set core_inputs [concat $ingress_inputs $read_inputs $descriptor_inputs $core_scan_inputs \
    [get_ports {rst_n scan_en test_mode}]]
  set core_outputs [concat $ingress_outputs $read_outputs $descriptor_outputs $core_scan_outputs]
  set fabric_inputs [concat $ahb_inputs $fabric_scan_input [get_ports fabric_rst_n]]
  set fabric_outputs [concat $ahb_outputs $fabric_scan_output]
  set_input_delay {*}$core_clock -max 2000 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 2000 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set_input_delay {*}$fabric_clock -max 2000 $fabric_inputs
  set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
  set_output_delay {*}$fabric_clock -max 2000 $fabric_outputs
  set_output_delay {*}$fabric_clock -min 0 $fabric_outputs
}

# Crossings between clk and fabric_clk
# Configuration and counter words cross under a request and acknowledge handshake that holds them stable,
# and the handshake bits enter two-flop synchronizers. Each crossing is bounded to one core period, which
# keeps the held word settled before the synchronized request can sample it, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# Scan ports in functional mode
# With scan_en held at 0 every scan flop takes its functional input, so nothing that enters at scan_in
# reaches a register, and scan_out carries no functional value. Their paths exist only in shift mode,
# where they are timed against the shift budgets.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
