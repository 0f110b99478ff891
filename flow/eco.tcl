# Routed timing ECO

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Read technology, the routed checkpoint and the slow and fast corners
define_corners SS FF
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [concat $lib_files($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/6_2_detail_route.odb
source $platform_dir/setRC.tcl
set rules $platform_dir/rcx_patterns.rules

# Time the routed design on extracted wires
# Extraction comes ahead of the constraints, which pick the register nearest the mean clock arrival.
extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
lassign $routing_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

proc slack_line {label} {
  return [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

set before [slack_line before]
puts "eco: $before"

# Repair what extraction shows, routing each round
# The round keeps the scan enable at 0. Shift hold was repaired on the estimates and is reported below.
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $build/reports/6_3_eco_drc.rpt]
set after [slack_line after]
puts "eco: $after"

# Save the checkpoint
detailed_route -check_only
set violations [drt::detailed_route_num_drvs]
write_db $build/6_3_eco.odb

# Report, with the shift paths' hold
extract_parasitics -ext_model_file $rules -for_timing
unset_case_analysis [get_ports $scan_enable_port]
set shift_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports $scan_enable_port]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/6_3_paths.rpt
set report [open $build/reports/6_3_eco.rpt w]
puts $report "stage eco"
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report "worst hold slack with the scan enable free [format %.1f $shift_hold] ps"
puts $report "router violations $violations"
puts $report $before
puts $report $after
close $report
