# Scan insertion

# Only DFFHQN has a scan twin (SDFH) in the library, of the same drive and threshold voltage.
proc scan_master_for {db master} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    return ""
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for [$master getName]"
  }
  return $scan_master
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace each DFFHQN by SDFH under the same name, with the scan enable on SE
proc scan_swap_flops {db block enable_port} {
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_master [scan_master_for $db [$inst getMaster]]
    if {$scan_master eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__replaced"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  # Open every clock gate in shift, since synthesis ties the test enable of inferred gates low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && ![tie_net $net]} {
      continue
    }
    if {$net ne "NULL"} {
      $test_enable disconnect
      scan_remove_ties $net
    }
    $test_enable connect $enable
    incr gates
  }
  puts "scan: $swapped flops swapped, $gates clock gates opened by $enable_port"
  return $swapped
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {block iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Order flops along a serpentine of bands, horizontal (rows) or vertical (columns)
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$direction eq "columns"} {
      lassign [list $y $x] x y
    }
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops of each clock into its chains by location
proc scan_stitch_chains {block chain_plan in_port out_port band direction sync_first_stage excluded} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -glob $excluded [$inst getName]] >= 0} {
      continue
    }
    set clock [clock_source $block [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
  }

  set report {}
  foreach clock [dict keys $domains] {
    if {![dict exists $chain_plan $clock]} {
      error "scan: flops on $clock, which has no chain"
    }
  }
  dict for {clock chains} $chain_plan {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop on $clock"
    }
    set ordered [serpentine [dict get $domains $clock] [ord::microns_to_dbu $band] $direction]
    set total [llength $ordered]
    set count [llength $chains]
    set first 0
    set index 0
    foreach chain $chains {
      set last [expr {($total * ($index + 1)) / $count - 1}]
      set members [lrange $ordered $first $last]

      # Keep a synchronizer's first stage off the end of the chain
      if {[string match $sync_first_stage [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }

      # Connect scan_in through a buffer at its pin, each QN to the next SI, and the last QN to scan_out
      set net [scan_input_buffer $block "$in_port\[$chain\]"]
      foreach inst $members {
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
          $scan_in disconnect
        }
        $scan_in connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
          $output connect $net
        }
      }
      set out_bterm [$block findBTerm "$out_port\[$chain\]"]
      set old [$out_bterm getNet]
      if {$old ne "NULL"} {
        $out_bterm disconnect
        scan_remove_dangling $old
      }
      $out_bterm connect $net

      lappend report [list $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
      set first [expr {$last + 1}]
      incr index
    }
  }
  return $report
}

# Tell whether a net carries a constant from tie cells alone
proc tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Remove tie cells left driving nothing
proc scan_remove_ties {net} {
  if {![tie_net $net]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Remove the buffers and ties that drove a scan output before stitching and now drive nothing, so that
# a netlist written later has one driver on each scan output
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match TIE* $master]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dangling $input
  }
}

# Put a buffer between a scan input and its chain, placed at the pin, since ports are buffered before the
# chains exist
proc scan_input_buffer {block port} {
  set port_net [port_net $block $port]
  set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_L]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  # Keep the buffer through repair, whose buffer removal took it out of two of the slice's four chains
  $buffer setDoNotTouch 1
  return $net
}

# Time the shift paths for hold repair, or take them out of the functional timing again
# The functional constraints hold the scan enable at 0 and false-path the scan ports, which leaves the paths from
# scan_in and each QN to SI without a hold check. The shift budgets have the same 0 ps hold as the functional ones.
# The functional constraints also leave the asynchronous reset ports without a hold check, since a reset
# synchronizer follows each. Shift mode drives them 0 ps after their clock's edge at the registers, so their
# removal checks at the synchronizers' flops are timed here too, with the arrival test_reset_margin earlier.
proc scan_shift_paths {timed} {
  global scan_enable_port scan_in_port scan_out_port test_reset_ports test_reset_margin
  set enable [get_ports $scan_enable_port]
  set inputs [get_ports "$scan_in_port\[*\]"]
  set outputs [get_ports "$scan_out_port\[*\]"]
  if {$timed} {
    unset_case_analysis $enable
    unset_path_exceptions -from $inputs
    unset_path_exceptions -to $outputs
    foreach {port clock} $test_reset_ports {
      unset_path_exceptions -hold -from [get_ports $port]
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$test_reset_margin}] [get_ports $port]
    }
  } else {
    set_case_analysis 0 $enable
    set_false_path -from $inputs
    set_false_path -to $outputs
    foreach {port clock} $test_reset_ports {
      unset_input_delay -clock $clock -min [get_ports $port]
      set_false_path -hold -from [get_ports $port]
    }
  }
}
