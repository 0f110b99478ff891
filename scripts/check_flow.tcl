# Figures of a routed layout that the flow's reports lack

set level $::env(LEVEL)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Print one figure and up to five examples
proc figure {name count examples} {
  puts "figure $name $count"
  foreach example [lrange $examples 0 4] {
    puts "example $name $example"
  }
}

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs(SS)] {
  read_liberty $lib
}
puts "check_flow: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the constraints, counting the objects that they name and the layout lacks
# Names are counted from the timer's own warnings, so the log between the two markers is read by the caller.
puts "check_flow: constraints $::env(SDC_FILE) in mode $::env(SIGNOFF_MODE)"
set ::clock_tree_built 1
puts "constraints begin"
read_sdc $::env(SDC_FILE)
puts "constraints end"

# Count endpoints without a timing check
# The timer also lists endpoints that only an exception reaches, such as the first scan flop of each chain
# behind a false path from scan_in. Those have no unconstrained path and are counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
set cut {}
foreach line [split $listing \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength [sta::find_timing_paths -to $pin -unconstrained -path_delay max]] > 0} {
    lappend unconstrained $name
  } else {
    lappend cut $name
  }
}
puts "check_flow: [llength $cut] endpoints reached only through exceptions or from no start point"
foreach name [lrange $cut 0 4] {
  puts "check_flow:   $name"
}
figure unconstrained_endpoints [llength $unconstrained] $unconstrained

# Check the macros: placed and fixed, inside the die, unrotated, on the grid and clear of each other
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend illegal "$name not placed ($status)"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
      || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  } elseif {$orient ni {R0 MX MY R180}} {
    lappend illegal "$name turned $orient"
  } elseif {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
}
foreach first $macros {
  set first_box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set second_box [$second getBBox]
    if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax]
        && [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "check_flow: [llength $macros] macros"
figure illegal_macros [llength $illegal] $illegal

# Check that every supply pin of every instance is on a supply net of its kind
set supply_pins [dict create]
set unconnected {}
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {pin type} [dict get $supply_pins $master_name] {
    incr checked
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/$pin on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/$pin on [$net getName], a [$net getSigType] net"
    }
  }
}

# Check that each supply net has a port and special wires
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  if {[llength [$net getBTerms]] == 0} {
    lappend unconnected "net [$net getName] has no port"
  }
  if {[llength [$net getSWires]] == 0} {
    lappend unconnected "net [$net getName] has no special wires"
  }
}
puts "check_flow: $checked supply pins on $supply_nets supply nets"
figure unconnected_supplies [llength $unconnected] $unconnected

# Find signal nets with two or more pins and no wire, once the layout is routed
if {$::env(CHECK_ROUTED)} {
  set unrouted {}
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "check_flow: $signal_nets signal nets with two or more pins"
  figure unrouted_nets [llength $unrouted] $unrouted
}
puts "check_flow: session done"
