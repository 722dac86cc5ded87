# Clock tree and timing repair at both corners

source [file dirname [info script]]/corners.tcl

load_corner_stage place
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $clock_buffer]

# Tell whether an instance is a register or a macro, with its clock pin
proc clock_sink_pin {inst} {
  global macro_master macro_clock_pin
  set master [[$inst getMaster] getName]
  if {$master eq $macro_master} {
    return [$inst findITerm $macro_clock_pin]
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Buffer the output ports that placement left bare
# The placement's port buffering passes by outputs that the functional
# constraints hold constant, such as the scan outputs gated by scan_en.
set bare_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name output_port_buffer -net_name output_port_net
  incr bare_ports
}
puts "output ports: $bare_ports bare ports buffered"

# Take the macros' clock pins off the clock net
# The macros join the register tree once it stands, each on a buffer of its
# own, rather than a tree of their own that the builder balances apart.
set macro_clocks {}
foreach inst [macro_instances] {
  set pin [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# Make the pass-through fences exclusive while the tree is built
# As exclusive regions the fences get leaf buffers among their registers. As
# inclusive ones the builder sets their buffers outside, up to 45 um away,
# and the clock slew at those registers reaches 120 ps.
set region_types {}
foreach region [$block getRegions] {
  lappend region_types $region [$region getRegionType]
  $region setRegionType EXCLUSIVE
}

# Build the trees of clk and hclk
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_options [list -root_buf $clock_buffer -buf_list $clock_buffer]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options
foreach {region type} $region_types {
  $region setRegionType $type
}

# Keep each leaf buffer that clocks only fenced registers in their fence
set held 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[$inst getMaster] ne $buffer_master || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set groups {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend groups [[$iterm getInst] getGroup]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
    incr held
  }
}
puts "clock tree: $held leaf buffers held in the pass-through fences"

# Find the leaf buffers below a clock net, through buffers but not through clock gates
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set below [tree_leaves $output]
    if {$below eq {}} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [clock_sink_pin [$load getInst]] eq $load} {
          lappend leaves $inst
          break
        }
      }
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# Hang each macro on a buffer of its own at its clock pin
# The buffer shares the input of the nearest ungated leaf buffer, so the macro
# is clocked at about the leaves' latency. A buffer that stood by a leaf 60 to
# 90 um away clocked its macro up to 80 ps late and cost 900 more hold buffers.
set leaves [dict create]
foreach entry $macro_clocks {
  set root [lindex $entry 1]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [tree_leaves $root]
  }
}
set index 0
set feeds [dict create]
foreach entry $macro_clocks {
  lassign $entry inst root
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set nearest {}
  set nearest_distance 1e18
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    stop_flow "no leaf of [$root getName] for macro [$inst getName]"
  }
  set source [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_advance} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $buffer_master} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$macro_clock_feed} {
    if {![dict exists $feeds $source]} {
      set feed_index [dict size $feeds]
      set feed [odb::dbInst_create $block $buffer_master macro_clock_feed_$feed_index]
      set feed_net [odb::dbNet_create $block macro_clock_fed_$feed_index]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $source
      [$feed findITerm Y] connect $feed_net
      set feed_driver [$source getFirstOutput]
      if {$feed_driver eq "NULL"} {
        set feed_x $pin_x
        set feed_y $pin_y
      } else {
        lassign [$feed_driver getAvgXY] ok feed_x feed_y
      }
      $feed setLocation $feed_x $feed_y
      $feed setPlacementStatus PLACED
      puts [format "clock tree: feed %s on %s" [$feed getName] [$source getName]]
      dict set feeds $source $feed_net
    }
    set source [dict get $feeds $source]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: macro %s joins leaf %s, %.1f um away" [$inst getName] [$nearest getName] [micron $nearest_distance]]
  incr index
}

# Join a clock gate that the tree moved away from its scan enable branch to
# the branch nearest its new place, so that its test enable pin has no long
# wire. The branches are the nets that carry scan_en itself: those that it
# reaches through buffers and an even number of inverters, as repair puts
# inverter pairs into the tree. A gate with no branch within the distance
# gets a buffer of its own beside it.
if {$gate_enable_buffer_distance > 0} {
  set enable_master [$db findMaster $gate_enable_buffer]
  set branches {}
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {$pending ne {}} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && !$inverted} {
      lassign [$driver getAvgXY] ok x y
      lappend branches [list $net $x $y]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [set load_master [[$load getMaster] getName]]]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$inverted ^ [string match INV* $load_master]}]]
      }
    }
  }
  set gate_index 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] ok pin_x pin_y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set distance [micron [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    if {$distance <= $gate_enable_buffer_distance || [lsearch -index 0 $branches $net] < 0} {
      continue
    }
    set nearest $net
    set nearest_distance $distance
    foreach branch $branches {
      lassign $branch branch_net x y
      set branch_distance [micron [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
      if {$branch_distance < $nearest_distance} {
        set nearest $branch_net
        set nearest_distance $branch_distance
      }
    }
    $pin disconnect
    if {$nearest_distance <= $gate_enable_buffer_distance} {
      $pin connect $nearest
      puts [format "clock tree: gate %s moves its enable from %s (%.1f um) to %s (%.1f um)" \
        [$inst getName] [$net getName] $distance [$nearest getName] $nearest_distance]
      continue
    }
    set buffer [odb::dbInst_create $block $enable_master gate_enable_buffer_$gate_index]
    set local [odb::dbNet_create $block gate_enable_$gate_index]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $local
    $pin connect $local
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: gate %s takes its enable from %s (%.1f um) through %s" \
      [$inst getName] [$nearest getName] $nearest_distance [$buffer getName]]
    incr gate_index
  }
}
detailed_placement
check_placement

# Check that a buffer of the tree clocks every register and macro
# A clock of ten registers or fewer can be left without a tree, which
# sign-off does not accept.
set untreed {}
foreach inst [$block getInsts] {
  set pin [clock_sink_pin $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    lappend untreed [$inst getName]
  }
}
if {$untreed ne {}} {
  stop_flow "no tree buffer clocks [llength $untreed] registers, [lindex $untreed 0] the first"
}
check_stage

# Time both modes with the built tree
read_modes {estimate_parasitics -placement}
with_output_to_variable tree_report {
  foreach name [dict keys $corners] {
    puts "Clock tree at $name"
    report_clock_latency -scenes $name -digits 1
    report_clock_skew -scenes $name -digits 1
  }
}
puts $tree_report
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $buffer_master && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    incr tree_buffers
  }
}

# Repair setup, then hold with a margin at both corners and in both modes
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
hold_pass_through_buffers
detailed_placement
global_connect
check_placement -verbose
check_modes
estimate_parasitics -placement

# Write the report
write_stage_report cts "clock tree: $tree_buffers tree buffers; [cell_summary]"
set report [open $build_dir/reports/cts.txt a]
puts $report $tree_report
close $report

save_stage cts
