# Floorplan

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read technology and netlist
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs(SS)] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Measure cells and macros
set macros {}
set macro_area 0.0
set cell_area 0.0
set scan_excess 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set scan_master [scan_master_for $db $master]
  if {$scan_master ne ""} {
    set scan_excess [expr {$scan_excess + [master_area $scan_master] - [master_area $master]}]
  }
}
puts "floorplan: [llength $macros] macros, $macro_area um2; cells $cell_area um2, scan swap adds $scan_excess um2"

# Arrange macros
switch $level {
  rob_slice {
    # Sort SRAMs into one row a bank
    set bank_macros [dict create]
    set engine_macros {}
    foreach inst $macros {
      if {[regexp $bank_pattern [$inst getName] -> bank]} {
        dict lappend bank_macros $bank $inst
      } else {
        lappend engine_macros $inst
      }
    }
    set banks [lsort -integer [dict keys $bank_macros]]
    set row_count [llength $banks]
    if {$row_count == 0} {
      error "floorplan: no SRAM matches the bank pattern $bank_pattern"
    }

    # Order each bank as data SRAMs, then the next-handle SRAM
    set rows {}
    foreach bank $banks {
      set members {}
      foreach inst [dict get $bank_macros $bank] {
        lappend members [list [[$inst getMaster] getWidth] [$inst getName] $inst]
      }
      set ordered {}
      foreach member [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $members]] {
        lappend ordered [lindex $member 2]
      }
      lappend rows $ordered
    }

    # Put each engine SRAM into its row, nearest the logic band first
    set row 0
    foreach role $engine_sram_order {
      set found {}
      foreach inst $engine_macros {
        if {[string match -nocase "*$role*" [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "floorplan: [llength $found] engine SRAMs match '$role'"
      }
      set target [expr {$row % $row_count}]
      lset rows $target [linsert [lindex $rows $target] $engine_slot [lindex $found 0]]
      incr row
    }
    if {$row != [llength $engine_macros]} {
      error "floorplan: [llength $engine_macros] engine SRAMs, [llength $engine_sram_order] roles"
    }

    # Size the slots, with even slots mirrored to face a channel on their east
    set slot_count 0
    foreach members $rows {
      set slot_count [expr {max($slot_count, [llength $members])}]
    }
    set slot_widths [lrepeat $slot_count 0.0]
    foreach members $rows {
      set slot 0
      foreach inst $members {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        lset slot_widths $slot [expr {max([lindex $slot_widths $slot], $width)}]
        incr slot
      }
    }
    set channel_count [expr {($slot_count + 1) / 2}]
    set used 0.0
    foreach width $slot_widths {
      set used [expr {$used + $width}]
    }
    set channel_width [snap_down [expr {($die_width - $used) / $channel_count}] $site_width]
    if {$channel_width < $channel_min + 2 * $macro_halo} {
      error "floorplan: channels of $channel_width um, below $channel_min um of rows between halos"
    }

    # Derive the die height from the utilization target
    set field_height [expr {$row_count * $sram_row_pitch}]
    set needed [expr {($cell_area * (1.0 + $placement_growth) + $scan_excess + $macro_area) / ($utilization_target / 100.0)}]
    set die_height [snap_up [expr {max($field_height + $logic_band_min, $needed / $die_width)}] $row_height]
    puts "floorplan: $row_count SRAM rows of $slot_count, channels $channel_width um, die $die_width x $die_height um"

    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
      -core_area [list 0 0 $die_width $die_height] -site $place_site
    source $platform_dir/openRoad/make_tracks.tcl

    # Place the rows, bank 0 next to the logic band
    set row 0
    foreach members $rows {
      set y [expr {$field_height - ($row + 1) * $sram_row_pitch}]
      set x 0.0
      set slot 0
      foreach inst $members {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set slot_width [lindex $slot_widths $slot]
        if {$slot % 2 == 0} {
          place_macro -macro_name [$inst getName] -location [list [expr {$x + $slot_width - $width}] $y] -orientation MY
        } else {
          place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        }
        set x [expr {$x + $slot_width}]
        if {$slot % 2 == 0} {
          set x [expr {$x + $channel_width}]
        }
        incr slot
      }
      incr row
    }
  }

  rob_top {
    # Find the slices, in stream order
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $slice_master} {
        error "floorplan: unexpected macro [$inst getName] at the top"
      }
      lappend slices [$inst getName]
    }
    set slices [lsort -dictionary $slices]
    if {[llength $slices] % 2 != 0} {
      error "floorplan: [llength $slices] slices do not make two rows"
    }
    set master [$db findMaster $slice_master]
    set slice_width [ord::dbu_to_microns [$master getWidth]]
    set slice_height [ord::dbu_to_microns [$master getHeight]]
    set columns [expr {[llength $slices] / 2}]

    # Size the die from the bands, columns, channels and spine
    set die_width [snap_up [expr {$west_band + $columns * $slice_width + ($columns - 1) * $slice_channel + $east_band}] $site_width]
    set die_height [snap_up [expr {2 * $slice_height + $spine_height + $north_strip}] $row_height]
    puts "floorplan: $columns columns of [format %.2f $slice_width] x [format %.2f $slice_height] um slices, die $die_width x $die_height um"

    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
      -core_area [list 0 0 $die_width $die_height] -site $place_site
    source $platform_dir/openRoad/make_tracks.tcl

    set spine_middle [expr {($slice_height + $die_height - $north_strip - $slice_height) / 2.0}]

    # Place the bottom row upright and the top row mirrored, so that both pin edges face the spine
    set index 0
    foreach name $slices {
      set column [expr {$index % $columns}]
      set column_left($column) [expr {$west_band + $column * ($slice_width + $slice_channel)}]
      if {$index < $columns} {
        place_macro -macro_name $name -location [list $column_left($column) 0] -orientation R0
      } else {
        place_macro -macro_name $name -location [list $column_left($column) [expr {$die_height - $north_strip - $slice_height}]] -orientation MX
      }
      incr index
    }
  }
}

# Block gaps beside macros that are too narrow for tapped rows
set gap_limit [expr {$channel_min + 2 * $macro_halo}]
set core [$block getCoreArea]
set spans [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set blocked 0
dict for {y_low members} $spans {
  set members [lsort -integer -index 0 $members]
  set edge [$core xMin]
  foreach member [concat $members [list [list [$core xMax] [$core xMax] [lindex $members 0 2]]]] {
    lassign $member x_low x_high y_high
    set gap [ord::dbu_to_microns [expr {$x_low - $edge}]]
    if {$gap > 0 && $gap < $gap_limit} {
      create_blockage -region [list [ord::dbu_to_microns $edge] [ord::dbu_to_microns $y_low] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_high]]
      incr blocked
    }
    set edge [expr {max($edge, $x_high)}]
  }
}
puts "floorplan: $blocked gaps under $gap_limit um blocked"

# Keep global placement off each slice's pin edge
# Every wire into a slice turns onto its pins in the last few micrometres of the spine, where the placer had
# packed the spine's registers and repair buffers. The router then ended with thousands of shorts and spacing
# markers on M2, M4 and M6 in a 20 um band under the top row's pin edge. The blockage is soft, so that taps
# stay and legalization may still use the rows.
if {[info exists pin_edge_band]} {
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x_low [ord::dbu_to_microns [$box xMin]]
    set x_high [ord::dbu_to_microns [$box xMax]]
    if {[$box yMax] < $die_middle} {
      set y_low [ord::dbu_to_microns [$box yMax]]
      set y_high [expr {$y_low + $pin_edge_band}]
    } else {
      set y_high [ord::dbu_to_microns [$box yMin]]
      set y_low [expr {$y_high - $pin_edge_band}]
    }
    create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
  }
  puts "floorplan: [llength $macros] pin edges kept clear over $pin_edge_band um"
}

# Move a pin position off the supply straps that the grid will lay on its layer
# A strap also blocks the layers that its vias down to the rails pass through: an M3 pin on the north edge stood
# on the stack from an M5 strap to the top row's rail, and the grid left that rail unconnected for 54 um.
proc via_stack_layers {strap_layer connects} {
  set layers {}
  foreach connect $connects {
    lassign $connect lower upper
    if {$upper eq $strap_layer} {
      for {set number [expr {[string range $lower 1 end] + 1}]} {$number < [string range $upper 1 end]} {incr number} {
        lappend layers M$number
      }
    }
  }
  return $layers
}
proc clear_of_straps {along layer straps gap connects} {
  foreach strap $straps {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer ne $layer && $layer ni [via_stack_layers $strap_layer $connects]} {
      continue
    }
    set low [expr {$offset - $width / 2.0 - $gap}]
    set high [expr {$offset + 1.5 * $width + $spacing + $gap}]
    set phase [expr {$along - $pitch * floor(($along - $low) / $pitch)}]
    if {$phase < $high} {
      if {$phase - $low < $high - $phase} {
        set along [expr {$along - ($phase - $low)}]
      } else {
        set along [expr {$along + ($high - $phase)}]
      }
    }
  }
  return $along
}

# Place pins by interface, in data-flow order along each edge
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set assigned [dict create]
foreach edge_plan $pin_plan {
  lassign $edge_plan edge from to groups
  set names {}
  foreach group $groups {
    foreach pattern $group {
      set matched {}
      foreach port $ports {
        if {![dict exists $assigned $port] && [string match $pattern $port]} {
          lappend matched $port
          dict set assigned $port $edge
        }
      }
      set names [concat $names [lsort -dictionary $matched]]
    }
  }

  # Put the middle ports at the centre of the stretch
  set middle {}
  foreach port $middle_ports {
    set index [lsearch -exact $names $port]
    if {$index >= 0} {
      set names [lreplace $names $index $index]
      lappend middle $port
    }
  }
  set half [expr {[llength $names] / 2}]
  set names [concat [lrange $names 0 [expr {$half - 1}]] $middle [lrange $names $half end]]

  # Spread the stretch evenly and alternate the layers
  set pin_count [llength $names]
  set from [expr $from]
  set to [expr $to]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set length [ord::dbu_to_microns [$die dx]]
    set layers $vertical_pin_layers
  } else {
    set length [ord::dbu_to_microns [$die dy]]
    set layers $horizontal_pin_layers
  }
  set start [expr {max($from, $pin_corner_margin)}]
  set pitch [expr {(min($to, $length - $pin_corner_margin) - $start) / [llength $names]}]
  set index 0
  foreach port $names {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$port in $middle} {
      set layer $clock_layer
    }
    set along [clear_of_straps $along $layer $straps $strap_clearance $connects]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge, pitch [format %.3f $pitch] um"
}
foreach port $ports {
  if {![dict exists $assigned $port]} {
    error "floorplan: port $port is in no pin group"
  }
}

# Insert taps, dropping row pieces too short to hold one
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min

# Swap flops for scan flops
scan_swap_flops $db $block $scan_enable_port

# Save the checkpoint
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

# Report
set report [open $build/reports/2_floorplan.rpt w]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts $report "die [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um"
puts $report "macros [llength $macros], [format %.0f $macro_area] um2"
puts $report "cells, taps and macros [format %.0f $placed_area] um2, utilization [format %.1f [expr {100.0 * $placed_area / $core_area}]] %"
puts $report "gaps blocked $blocked"
foreach inst [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $inst]
  set box [$inst getBBox]
  puts $report [format "%-50s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
