# Flat timing and power of a hierarchy

source $::env(TECH_DIR)/tech.tcl
set corner $::env(CORNER)

# Read the corner's cells and the SRAM views without their own power
foreach lib [concat $lib_files($corner) $sram_lib_no_power] {
  read_liberty $lib
}

# Link the level's netlist with its children's
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
puts "hierarchy: [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the level and of every child copy
read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(CHILD_SPEFS) {
  read_spef -path $instance $spef
  puts "hierarchy: $spef on $instance"
}

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

switch $::env(TASK) {
  timing {
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
    puts "FLAT setup_wns [format %.1f [sta::worst_slack -max]] setup_tns [format %.1f [sta::total_negative_slack -max]]"
    puts "FLAT hold_wns [format %.1f [sta::worst_slack -min]] hold_tns [format %.1f [sta::total_negative_slack -min]]"
  }
  power {
    # Replace the clocks by one on no pin, since power takes a clock pin's activity from its clock and would
    # ignore the dump, which alone shows the gated branches standing still
    set period [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
    delete_clock [all_clocks]
    create_clock -name activity_reference -period $period

    # Report each dump in turn, all of them from one simulation with the same signals
    foreach {case activity} $::env(ACTIVITY) {
      puts "POWER $case $activity"
      read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
      report_activity_annotation
      report_power -digits 6 > [file join $::env(POWER_REPORTS) $case.rpt]
    }
  }
}
