# Floorplan and scan check

set level $::env(LEVEL)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Targets of the specification
set utilization_limits {rob_slice {60.0 64.0}}
set channel_limit 12.0
set expected_layers {rob_slice {M2 M6 M6} rob_top {M2 M7 M9}}

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level from $::env(CHECK_DB)"

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Collect macros and standard cells
set macros {}
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check utilization
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {[dict exists $utilization_limits $level]} {
  lassign [dict get $utilization_limits $level] low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% of the core, limits %.0f to %.0f %%" $utilization $low $high]
} else {
  puts [format "check_floorplan: note  utilization %.1f %% of the core, no limit at this level" $utilization]
}

# Check routing and supply layers against the specification
lassign [dict get $expected_layers $level] bottom top supply
verdict routing_layers [expr {$routing_layers($level) eq [list $bottom $top]}] "flow routes $routing_layers($level), specification $bottom to $top"
verdict supply_layer [expr {$supply_layer($level) eq $supply}] "flow puts supply pins on $supply_layer($level), specification $supply"
set top_level [[[$db getTech] findLayer $top] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_pins [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top"
set supply_pins [lsort -unique $supply_pins]
verdict supply_pins [expr {$supply_pins eq [list $supply]}] "supply pins on [join $supply_pins {, }]"

# Find the side of the die that a pin lies on
proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

# Check pin sides and layers against the pin plan
set misplaced {}
set planned [dict create]
foreach edge_plan $pin_plan {
  lassign $edge_plan edge from to groups
  set layers [expr {$edge in {north south} ? $vertical_pin_layers : $horizontal_pin_layers}]
  foreach group $groups {
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $planned $name] || ![string match $pattern $name]} {
          continue
        }
        dict set planned $name $edge
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        set allowed [concat $layers $clock_layer]
        if {[pin_side $bterm $die] ne $edge || [$layer getName] ni $allowed} {
          lappend misplaced "$name ([pin_side $bterm $die], [$layer getName])"
        }
      }
    }
  }
}
set unplanned 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
    incr unplanned
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $unplanned == 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4], $unplanned in no group"

# Check signal pins keep clear of supply wires on their layer
set spacing [ord::microns_to_dbu 0.04]
set strap_boxes [dict create]
set supply_nets 0
foreach net {VDD VSS} {
  set net [$block findNet $net]
  if {$net eq "NULL"} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend strap_boxes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set touching {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $strap_boxes $layer]} {
        continue
      }
      foreach strap [dict get $strap_boxes $layer] {
        lassign $strap x_low y_low x_high y_high
        if {[$box xMax] + $spacing > $x_low && [$box xMin] - $spacing < $x_high &&
            [$box yMax] + $spacing > $y_low && [$box yMin] - $spacing < $y_high} {
          lappend touching [$bterm getName]
          break
        }
      }
    }
  }
}
verdict pin_clearance [expr {$supply_nets == 2 && [llength $touching] == 0}] \
  "$supply_nets supply nets, [llength $touching] signal pins within 0.04 um of a supply wire [lrange $touching 0 4]"

# Check that the clock pin stands at the middle of its stretch
foreach port $middle_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach edge_plan $pin_plan {
    lassign $edge_plan edge from to
    if {[dict get $planned $port] eq $edge} {
      if {$level eq "rob_top"} {
        set slice_width [microns [[$db findMaster $slice_master] getWidth]]
        set column_left(1) [microns [[[$block findInst [lindex [lsort -dictionary [lmap m $macros {$m getName}]] 1]] getBBox] xMin]]
      }
      set die_width [microns [$die dx]]
      set die_height [microns [$die dy]]
      set middle [expr {([expr $from] + [expr $to]) / 2.0}]
    }
  }
  verdict middle_pin [expr {abs($x - $middle) < 2.0}] [format "%s at %.2f um, middle of its stretch %.2f um" $port $x $middle]
}

# Gaps beside macros in each macro row
proc row_gaps {macros core} {
  set spans [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  set gaps {}
  dict for {y_low members} $spans {
    set members [lsort -integer -index 0 $members]
    set edge [$core xMin]
    set left ""
    foreach member [concat $members [list [list [$core xMax] [$core xMax] [lindex $members 0 2] ""]]] {
      lassign $member x_low x_high y_high inst
      if {$x_low > $edge} {
        lappend gaps [list $edge $y_low $x_low $y_high $left $inst]
      }
      set edge [expr {max($edge, $x_high)}]
      set left $inst
    }
  }
  return $gaps
}

# Count standard cells, taps aside, whose centre lies inside a box
proc cells_inside {block x_low y_low x_high y_high} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      incr count
    }
  }
  return $count
}

set gaps [row_gaps $macros $core]
set narrow_limit [ord::microns_to_dbu [expr {$channel_min + 2 * $macro_halo}]]
set intruders 0
set narrow 0
foreach gap $gaps {
  lassign $gap x_low y_low x_high y_high
  if {$x_high - $x_low < $narrow_limit} {
    incr narrow
    incr intruders [cells_inside $block $x_low $y_low $x_high $y_high]
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells in $narrow gaps narrower than [microns $narrow_limit] um beside macros"

switch $level {
  rob_slice {
    # Check each SRAM's pin edge faces a channel of at least the minimum width
    set facing 0
    set wrong {}
    foreach inst $macros {
      set orient [$inst getOrient]
      if {$orient ni {R0 MY}} {
        lappend wrong "[$inst getName] $orient"
        continue
      }
      set box [$inst getBBox]
      foreach gap $gaps {
        lassign $gap x_low y_low x_high y_high left right
        set width [microns [expr {$x_high - $x_low}]]
        if {($orient eq "R0" && $right eq $inst) || ($orient eq "MY" && $left eq $inst)} {
          if {$width >= $channel_min} {
            incr facing
          } else {
            lappend wrong "[$inst getName] faces [format %.2f $width] um"
          }
        }
      }
    }
    verdict macro_orientation [expr {[llength $wrong] == 0 && $facing == [llength $macros]}] \
      "$facing of [llength $macros] SRAMs R0 or MY with the pin edge on a channel of $channel_min um or more [lrange $wrong 0 3]"
  }

  rob_top {
    # Check the slice rows face the spine, with plain channels between columns
    set wrong {}
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $macros {
      set box [$inst getBBox]
      set expected [expr {[$box yMin] < $middle ? "R0" : "MX"}]
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $macros] slices, bottom row R0 and top row MX [lrange $wrong 0 3]"
    set widest 0.0
    foreach gap $gaps {
      lassign $gap x_low y_low x_high y_high left right
      if {$left ne "" && $right ne ""} {
        set widest [expr {max($widest, [microns [expr {$x_high - $x_low}]])}]
      }
    }
    verdict channels [expr {$widest <= $channel_limit}] [format "widest channel between slices %.2f um, limit %.0f um" $widest $channel_limit]
  }
}

# Trace the scan chains from scan_in to scan_out through buffers and inverters
proc chain_next {net} {
  set flops {}
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend through [[$inst getFirstOutput] getNet]
    }
  }
  foreach next $through {
    if {$next ne "NULL"} {
      set flops [concat $flops [chain_next $next]]
    }
  }
  return $flops
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set next [[[$iterm getInst] getFirstOutput] getNet]
      if {$next ne "NULL" && [reaches_port $next $port]} {
        return 1
      }
    }
  }
  return 0
}

source $::env(FLOW_DIR)/scan.tcl
set on_chain [dict create]
set chain_count 0
set broken {}
dict for {clock chains} $scan_chain_plan {
  foreach chain $chains {
    incr chain_count
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set last ""
    set clocks {}
    while {$net ne "NULL"} {
      set next [chain_next $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        lappend broken "chain $chain forks"
        break
      }
      set last [lindex $next 0]
      if {[dict exists $on_chain [$last getName]]} {
        lappend broken "chain $chain loops"
        break
      }
      dict set on_chain [$last getName] $chain
      lappend clocks [clock_source $block [$last findITerm CLK]]
      incr length
      set net [[$last findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$length == 0 || $net eq "NULL" || ![reaches_port $net "$scan_out_port\[$chain\]"]} {
      lappend broken "chain $chain does not reach $scan_out_port\[$chain\]"
    }
    if {$clocks ne [list $clock]} {
      lappend broken "chain $chain clocked by [join $clocks {, }]"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      lappend broken "chain $chain ends on [$last getName]"
    }
    puts "check_floorplan: chain $chain on $clock, $length flops"
  }
}
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr missing
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]] && [lsearch -glob $scan_excluded [$inst getName]] < 0} {
      incr missing
    }
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $missing == 0}] \
  "$chain_count chains hold [dict size $on_chain] of $scan_flops scan flops, $missing flops off every chain [lrange $broken 0 3]"

# Verdict
if {$failures > 0} {
  puts "CHECK FAIL floorplan_$level $failures"
  exit 1
}
puts "CHECK PASS floorplan_$level 0"
