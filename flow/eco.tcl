# Routed timing ECO

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl
source $::env(FLOW_DIR)/scan.tcl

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
set_dont_use $dont_use
lassign $routing_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Extract the routed wires
# Extraction comes ahead of the constraints, which pick the register nearest the mean clock arrival.
extract_parasitics -ext_model_file $rules
write_spef $build/6_3_eco_input.spef
read_spef $build/6_3_eco_input.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc slack_line {label} {
  return [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Ports that meet logic with no buffer between: inputs with a load that is neither a buffer nor an inverter, outputs
# whose driver is neither. Timing repair can take a port's buffer into the gate behind it: the placement stage's
# repair did so at read2_valid on layout-7's top. Clock ports, whose first cells the tree builds, and the scan
# ports, which are stitched after the ports are buffered, are left out.
proc unbuffered_ports {block} {
  global scan_in_port scan_out_port
  set clock_ports {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clock_ports [get_name [lindex [get_property $clock sources] 0]]
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports
        || [string match "$scan_in_port\\\[*" $name] || [string match "$scan_out_port\\\[*" $name]} {
      continue
    }
    set direction [$bterm getIoType]
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set cell [expr {[$master isBlock] ? {} : [lindex [get_lib_cells [$master getName]] 0]}]
      set buffer [expr {$cell ne {} && ([$cell is_buffer] || [$cell is_inverter])}]
      if {$direction eq "INPUT" && [$iterm isInputSignal] && !$buffer} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$pins ne {}} {
      lappend found [list $name $direction $pins]
    }
  }
  return $found
}

# Record the cells and nets as routed
set before [slack_line before]
puts "eco: $before"
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets [$net getName] [net_signature $net]
  }
}

# Repair slew, load, setup and hold on the extracted wires
# Slew is repaired with the scan enable free, because the timer gives a net that case analysis holds constant
# no transition, so the enable's tree went unrepaired and sign-off found its last buffers over the limit.
# Hold repair keeps the scan enable at 0 here, because the shift paths were repaired before routing and the
# remaining slack is reported below.
global_route -start_incremental
set port_buffers 0
set port_nets {}
foreach port [unbuffered_ports $block] {
  lassign $port name direction pins
  if {$direction eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $pins] -load_pins_on_diff_nets \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[[$block findBTerm $name] getNet] getName]] \
      -buffer_name port_buffer -net_name port_net
  }
  puts "eco: buffer put between port $name and [join $pins {, }]"
  incr port_buffers
  # Keep the repairs below off the port's own net, so that it keeps the new buffer
  set net [[$block findBTerm $name] getNet]
  lappend port_nets $net
  $net setDoNotTouch 1
}
scan_shift_paths 1
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
scan_shift_paths 0
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
foreach net $port_nets {
  $net setDoNotTouch 0
}

# Free the wires of every net whose pins were added, removed, resized or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells $inst_name] || [dict get $cells $inst_name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets to route again"

# Route the freed nets
global_route -end_incremental -allow_congestion
if {$touched > 0} {
  detailed_route -output_drc $build/reports/6_3_eco_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  set routed [open $build/reports/6_2_detail_route.rpt r]
  regexp -line {^router violations ([0-9]+)$} [read $routed] -> violations
  close $routed
}

# Save the checkpoint
write_db $build/6_3_eco.odb

# No port may be left unbuffered
set left [unbuffered_ports $block]
if {$left ne {}} {
  error "eco: ports still meet logic with no buffer: [join [lmap port $left {lindex $port 0}] {, }]"
}

# Time the result on wires extracted again, with the shift paths' hold
extract_parasitics -ext_model_file $rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef
set after [slack_line after]
puts "eco: $after"
scan_shift_paths 1
set shift_hold [sta::worst_slack -min]
scan_shift_paths 0
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/6_3_paths.rpt

set report [open $build/reports/6_3_eco.rpt w]
puts $report "stage eco"
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report "worst hold slack with the scan enable free [format %.1f $shift_hold] ps"
puts $report "port buffers added $port_buffers"
puts $report "nets routed again $touched"
puts $report "router violations $violations"
puts $report $before
puts $report $after
close $report
