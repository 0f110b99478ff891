# Power grid

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings_$level.tcl

# Read technology and floorplan
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs(SS)] {
  read_liberty $lib
}
read_db $build/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer($level)
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Reach the macros' own supply pins
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells halo lower upper cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen -failed_via_report $build/reports/3_pdn_failed_vias.rpt

# Keep the supply pins on the supply layer alone
# The grid also makes pins of rails and straps that end on the die edge, which the level above must not
# take for supply access.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer($level)} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Save the checkpoint
write_db $build/3_pdn.odb
write_def $build/3_pdn.def

# Report
set report [open $build/reports/3_pdn.rpt w]
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[$block findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
  puts $report "$net special shapes $wires"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS
