# Clock tree

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set step $::env(CTS_STEP)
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
  tree { read_db $build/4_2_detail_place.odb }
  repair { read_db $build/5_1_cts.odb }
}

source $platform_dir/setRC.tcl
# The platform prices clock wires at its lower layers' 51 ohm/um, but the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints, with port delays against the built tree after it
# The wires are estimated first, because the constraints pick the register nearest the mean clock arrival.
estimate_parasitics -placement
if {$step eq "repair"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
lassign $routing_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# Latency of the rising edge at every register or macro clock pin at a corner
# A macro's own latency, which its timing view gives, is not included.
proc clock_latencies {corner clock want_macros} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_name [get_property [$pin instance] liberty_cell]]
    if {($cell in $macros) != $want_macros} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc latency_line {label values} {
  if {![llength $values]} {
    return "$label none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%s %d pins, insertion mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
    $label [llength $values] $mean $low $high [expr {$high - $low}]]
}

proc write_summary {path stage extra} {
  set report [open $path w]
  puts $report "stage $stage"
  puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
  puts $report "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ps"
  foreach line $extra {
    puts $report $line
  }
  close $report
}

proc cell_lines {block} {
  set cells 0
  set area 0.0
  set buffers 0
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
  tree {
    # Move the root clock gate next to the clock pin
    # Placement leaves the gate beside its enable logic, up to 50 um from the pin, on a wire that every
    # register's latency would share.
    if {$clock_root_gate ne ""} {
      set gate [$block findInst $clock_root_gate]
      if {$gate eq "NULL"} {
        error "cts: no root clock gate $clock_root_gate"
      }
      set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
      set die [$block getDieArea]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {[$die yMax] - 2 * [[$gate getMaster] getHeight]}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      detailed_placement
      $gate setPlacementStatus FIRM
      puts "cts: root gate $clock_root_gate at [ord::dbu_to_microns [lindex [$gate getLocation] 0]] [ord::dbu_to_microns [lindex [$gate getLocation] 1]] um"
    }

    # Build the tree
    # The SRAM clock pins stay on the net of the registers. Taken off and hung on the nearest leaf after the
    # tree, their 25 fF loads spread the register latencies from 20 to 110 ps.
    estimate_parasitics -placement
    clock_tree_synthesis
    estimate_parasitics -placement

    # Trace each SRAM clock pin up through the tree to the cell that starts it
    set roots [dict create]
    foreach inst [$block getInsts] {
      if {![regexp $sram_master_pattern [[$inst getMaster] getName]]} {
        continue
      }
      set driver [[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput]
      while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      set root [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
      dict incr roots $root
    }

    # Report insertion delay and skew at both corners
    set lines [cell_lines $block]
    dict for {root count} $roots {
      lappend lines "SRAM clock pins under $root $count"
    }
    foreach corner {SS FF} {
      set registers [clock_latencies $corner $clock_port 0]
      set macros [clock_latencies $corner $clock_port 1]
      lappend lines [latency_line "$corner registers" $registers]
      lappend lines [latency_line "$corner macros" $macros]
    }

    write_db $build/5_1_cts.odb

    # Read the constraints again with the tree built, so that the port budgets follow it
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_summary $build/reports/5_1_cts.rpt clock_tree $lines
  }

  repair {
    # Repair slew and load, then setup with the stage's margin
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $cts_setup_margin

    # Repair hold at both corners, with the shift paths timed
    scan_shift_paths 1
    repair_timing -hold -hold_margin $hold_margin
    scan_shift_paths 0

    # Legalize
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement

    # Save the checkpoint
    write_db $build/5_2_post_cts.odb
    set lines [cell_lines $block]
    foreach corner {SS FF} {
      lappend lines [latency_line "$corner registers" [clock_latencies $corner $clock_port 0]]
    }
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build/reports/5_2_paths.rpt
    report_checks -path_delay min -scenes FF -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -digits 1 > $build/reports/5_2_hold_paths.rpt
    write_summary $build/reports/5_2_post_cts.rpt post_cts $lines
  }
}
