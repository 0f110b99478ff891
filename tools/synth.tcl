# Synthesis of one level

lassign $argv level out_dir tech_tcl sdc_file
set rtl_files [lrange $argv 4 end]
source $tech_tcl
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)
puts "synth: $level with [llength $rtl_files] RTL files, [llength $vt_list] thresholds, $::env(NUM_THREADS) threads"

# Read the slow corner, macros last
foreach file $lib_files(SS) {
  read_liberty $file
}
if {$level eq "rob_slice"} {
  foreach file $sram_lib {
    read_liberty $file
  }
}
set slice_views 0
if {$level eq "rob_top" && [info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
  set slice_views 1
}

# Read the wires of the kit
read_lef -tech $tech_lef
foreach file $cell_lef {
  read_lef $file
}
if {$level eq "rob_slice"} {
  foreach file $sram_lef {
    read_lef $file
  }
}
if {$slice_views && [info exists ::env(SLICE_LEF)] && $::env(SLICE_LEF) ne ""} {
  read_lef $::env(SLICE_LEF)
}

# Bar cells
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# Read the RTL
if {$level eq "rob_top"} {
  read_rtl -top $level -blackbox rob_slice {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}

# Keep every register of the RTL for sign-off's register check and for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate wide registers on their enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the functional constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file
if {[llength [all_clocks]] == 0} {
  puts "synth: $sdc_file created no clock"
  exit 1
}

# Count port delays from the registers' clock, as the constraints do once the tree is built
foreach clock [all_clocks] {
  set_clock_latency 1 $clock
}

# Aim inside the clock by the stage's setup margin
set core_period [get_property [get_clocks clk] period]
set margin $::env(SYNTH_SETUP_MARGIN)
set_layout_estimate -figures [list aim [expr {1.0 - $margin / $core_period}]]

synthesize -stages $out_dir/1_synth_stages
write_hints $out_dir/1_synth_hints
write_netlist $out_dir/1_synth.v

# Report results and paths
report_results > $report_dir/1_synth_results.txt
report_cell_usage > $report_dir/1_synth_cells.txt
report_estimate -path_count 4 > $report_dir/1_synth_estimate.txt
report_checks -path_count 20 > $report_dir/1_synth_paths.txt

# Count cells by kind and threshold
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    if {$area ne ""} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[string match *_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_L $master]} {
    dict incr counts LVT
  } elseif {[string match *_R $master]} {
    dict incr counts RVT
  }
}
set cells [dict get $counts cells]
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
set unbuffered_slack [worst_slack -max]
set unbuffered_tns [total_negative_slack -max]


# Write the stage report
set report [open $report_dir/1_synth.txt w]
puts $report "level $level"
puts $report "stage synth"
puts $report "corner SS"
puts $report "setup_margin_ps $margin"
puts $report [format "unbuffered_slack_ps %.1f" $unbuffered_slack]
puts $report [format "unbuffered_tns_ps %.1f" $unbuffered_tns]
puts $report "cells $cells"
puts $report "flops [dict get $counts flops]"
puts $report "clock_gates [dict get $counts clock_gates]"
puts $report "macros [dict get $counts macros]"
puts $report "lvt [dict get $counts LVT]"
puts $report "rvt [dict get $counts RVT]"
puts $report "slvt [dict get $counts SLVT]"
puts $report [format "slvt_percent %.1f" $slvt_share]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
puts "synth: $level $cells cells, [dict get $counts flops] flops, [dict get $counts macros] macros, unbuffered slack [format %.1f $unbuffered_slack] ps, SLVT [format %.1f $slvt_share]%"
