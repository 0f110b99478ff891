# Placement

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set step $::env(PLACE_STEP)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read technology, checkpoint and constraints
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs(SS)] {
  read_liberty $lib
}
switch $step {
  global { read_db $build/3_pdn.odb }
  detail { read_db $build/4_1_global_place.odb }
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
lassign $routing_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

proc write_summary {path stage extra} {
  set report [open $path w]
  puts $report "stage $stage"
  puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "utilization [utilization] %"
  foreach line $extra {
    puts $report $line
  }
  close $report
}

# Cells, taps and macros over the core, as the floorplan targets count it
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [format %.1f [expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
}

switch $step {
  global {
    # Buffer the ports
    buffer_ports

    # Place globally
    global_placement -timing_driven -routability_driven -density $place_density

    # Stitch scan chains by location
    set chains [scan_stitch_chains $block $scan_chain_plan $scan_in_port $scan_out_port \
      $scan_band $scan_order $sync_first_stage $scan_excluded]
    set report [open $build/reports/scan_chains.rpt w]
    foreach chain $chains {
      puts $report [join $chain "  "]
    }
    close $report

    # Repair slew, capacitance and fanout, with the scan enable tree and the new chain wires
    estimate_parasitics -placement
    repair_design

    # Save the checkpoint
    estimate_parasitics -placement
    write_db $build/4_1_global_place.odb
    write_def $build/4_1_global_place.def
    write_summary $build/reports/4_1_global_place.rpt global_place [lmap chain $chains {format "chain %s on %s: %s flops" {*}[lrange $chain 0 2]}]
  }

  detail {
    # Legalize
    estimate_parasitics -placement
    detailed_placement
    estimate_parasitics -placement

    # Repair setup with the stage's margin
    repair_timing -setup -setup_margin $place_setup_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement

    # Save the checkpoint
    write_db $build/4_2_detail_place.odb
    write_def $build/4_2_detail_place.def

    # Estimate congestion by a global route
    # The router writes the congestion file only where overflow remains.
    file delete $build/reports/4_2_congestion.rpt
    global_route -allow_congestion -verbose -congestion_report_file $build/reports/4_2_congestion.rpt
    set overflow 0
    if {[file exists $build/reports/4_2_congestion.rpt]} {
      set congestion [open $build/reports/4_2_congestion.rpt r]
      while {[gets $congestion line] >= 0} {
        if {[regexp -nocase {violation} $line]} {
          incr overflow
        }
      }
      close $congestion
    }

    # Count the nets that cross each channel between slice columns, which the spine must carry
    set spine_lines {}
    if {[info exists spine_tracks_per_um]} {
      set lefts {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lappend lefts [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
      }
      set lefts [lsort -unique -integer -index 0 $lefts]
      for {set index 1} {$index < [llength $lefts]} {incr index} {
        set cut [expr {([lindex $lefts $index-1 1] + [lindex $lefts $index 0]) / 2}]
        set crossing 0
        foreach net [$block getNets] {
          if {[$net getSigType] ne "SIGNAL"} {
            continue
          }
          set low ""
          set high ""
          set places {}
          foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x
            if {!$found} {
              set x [lindex [[$iterm getInst] getLocation] 0]
            }
            lappend places $x
          }
          foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend places [$box xMin]
          }
          foreach x $places {
            if {$low eq "" || $x < $low} { set low $x }
            if {$high eq "" || $x > $high} { set high $x }
          }
          if {$low ne "" && $low < $cut && $high > $cut} {
            incr crossing
          }
        }
        set needed [expr {$crossing / ($spine_track_use * $spine_tracks_per_um)}]
        lappend spine_lines [format "spine at x = %.1f um: %d nets cross, %.0f um of spine at %.0f%% of the tracks" \
          [ord::dbu_to_microns $cut] $crossing $needed [expr {100 * $spine_track_use}]]
      }
    }

    # Report worst paths
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build/reports/4_2_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_2_electrical.rpt
    write_summary $build/reports/4_2_detail_place.rpt detail_place [concat [list "global route overflow markers $overflow"] $spine_lines]
  }
}
