# Abstract views

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Read one corner only, so that each view gets its own corner's delays
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files($corner) $macro_libs($corner)] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_SOURCE)

# Read the parasitics, extracted once the layout is routed
source $platform_dir/setRC.tcl
set spef [file rootname $::env(ABSTRACT_SOURCE)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# Read the constraints without drivers, which the model would count into every arc
read_sdc $::env(SDC_FILE)

# Write the views
file mkdir $build/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef

  # Clip the obstructions to the die
  # Supply wires that end past the die edge stretch each layer's obstruction over the outer ends of the
  # pins, where the router of the level above must enter them.
  set die [[ord::get_db_block] getDieArea]
  set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  set lef [open $build/abstract/$level.lef r]
  set lines [split [read $lef] "\n"]
  close $lef
  set clipped {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lassign $bounds left bottom right top
      set line [format "%s%g %g %g %g ;" $indent [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
        [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
    }
    lappend clipped $line
  }
  set lef [open $build/abstract/$level.lef w]
  puts -nonewline $lef [join $clipped "\n"]
  close $lef
}
puts "abstract: $level $corner view from [file tail $::env(ABSTRACT_SOURCE)]"
