# Routing

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set step $::env(ROUTE_STEP)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read technology and the slow and fast corners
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
switch $step {
  global { read_db $build/5_2_post_cts.odb }
  detail { read_db $build/6_1_global_route.odb }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints on estimated wires, because they pick the register nearest the mean clock arrival
switch $step {
  global { estimate_parasitics -placement }
  detail { estimate_parasitics -global_routing }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
lassign $routing_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

proc write_summary {path stage extra} {
  set report [open $path w]
  puts $report "stage $stage"
  puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
  foreach line $extra {
    puts $report $line
  }
  close $report
}

# Congested gcell edges left in a congestion report, which the router writes only where overflow remains
proc overflow_count {path} {
  set count 0
  if {[file exists $path]} {
    set congestion [open $path r]
    while {[gets $congestion line] >= 0} {
      if {[regexp -nocase {violation} $line]} {
        incr count
      }
    }
    close $congestion
  }
  return $count
}

proc cell_lines {block} {
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list "cells $cells" [format "cell area %.0f um2" $area]]
}

switch $step {
  global {
    # Route globally
    set congestion $build/reports/6_1_congestion.rpt
    file delete $congestion
    global_route -allow_congestion -verbose -congestion_report_file $congestion
    set first_overflow [overflow_count $congestion]

    # Repair on the global routes, with the stage's setup margin
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $global_route_setup_margin

    # Repair hold, with the shift paths timed
    scan_shift_paths 1
    repair_timing -hold -hold_margin $hold_margin
    scan_shift_paths 0

    # Legalize and route the changed nets again
    detailed_placement
    check_placement -verbose
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    estimate_parasitics -global_routing

    # Save the checkpoint
    write_db $build/6_1_global_route.odb
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build/reports/6_1_paths.rpt
    write_summary $build/reports/6_1_global_route.rpt global_route [concat [cell_lines $block] \
      [list "overflow before repair $first_overflow" "overflow [overflow_count $congestion]"]]
  }

  detail {
    # Route in detail
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $build/reports/6_2_route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/6_2_detail_route.spef
    read_spef $build/6_2_detail_route.spef

    # Save the checkpoint
    write_db $build/6_2_detail_route.odb
    write_def $build/6_2_detail_route.def
    write_summary $build/reports/6_2_detail_route.rpt detail_route [concat [cell_lines $block] \
      [list "router violations $violations"]]
  }
}
