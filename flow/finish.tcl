# Finishing

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Read technology, the repaired checkpoint and the slow and fast corners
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
read_db $build/6_3_eco.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Fill the rows and tie the fillers to the supplies
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Save the final database, DEF, netlist and constraints before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $filler_cells $build/6_final.v

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner's file holds the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final_SS.spef
foreach corner {TT FF} {
  file copy -force $build/6_final_SS.spef $build/6_final_$corner.spef
}
file copy -force $build/6_final_SS.spef $build/6_final.spef

# Read each corner's parasitics, then the constraints on them
read_spef -corner SS $build/6_final_SS.spef
read_spef -corner FF $build/6_final_FF.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $build/6_final.sdc

# Report final timing
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $build/reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt

# Read the overflow that global routing left and the router's violations after the ECO
set overflow unknown
set violations unknown
set global_report [open $build/reports/6_1_global_route.rpt r]
regexp -line {^overflow ([0-9]+)$} [read $global_report] -> overflow
close $global_report
set eco_report [open $build/reports/6_3_eco.rpt r]
regexp -line {^router violations ([0-9]+)$} [read $eco_report] -> violations
close $eco_report

# Measure cells and area
set cells 0
set area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[lsearch -glob $filler_cells $name] >= 0} {
    incr fillers
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set report [open $build/reports/6_final.rpt w]
puts $report "stage final"
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ps"
puts $report "router violations $violations"
puts $report "overflow $overflow"
puts $report "cells $cells"
puts $report [format "cell area %.0f um2" $area]
puts $report "fillers $fillers"
close $report
