# Scan chains stitched by location

source [file dirname [info script]]/common.tcl

load_stage place_global
set block [ord::get_db_block]
set sync_names [synchroniser_names]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      } else {
        stop_flow "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
      }
    }
    set net $next
  }
  stop_flow "clock of [[$iterm getInst] getName] reaches no port"
}

# Name the clock branch of a clock pin: the clock gate or port that drives it
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  stop_flow "clock of [[$iterm getInst] getName] has no driver"
}

# Hilbert curve index of a point on a grid of side 2^order
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Remove the cells that only fed a port that the chain now drives
proc remove_dead_cone {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_cone $input
    }
  }
}

# Group the scan flops by clock domain
set die [$block getDieArea]
set order 10
set scale [expr {double((1 << $order) - 1) / max([$die dx], [$die dy])}]
array set members {}
set branch_x [dict create]
set branch_y [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] port inverted
  set domain $port
  if {($edge eq "L") ^ $inverted} {
    append domain _falling
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index $order [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  set branch [clock_branch [$inst findITerm CLK]]
  lappend members($domain) [list $key $inst $branch]
  dict lappend branch_x $branch $x
  dict lappend branch_y $branch $y
  incr total
}

# Order the clock branches by the curve index of their centres
# A chain then runs through the flops of one clock gate before it moves on,
# so that few scan links join two branches of the tree. Each such link sees
# the skew between the branches in shift mode and took hold buffers.
set branch_rank [dict create]
set centres {}
foreach branch [dict keys $branch_x] {
  set xs [dict get $branch_x $branch]
  set ys [dict get $branch_y $branch]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lappend centres [list [hilbert_index $order [expr {int(($centre_x - [$die xMin]) * $scale)}] [expr {int(($centre_y - [$die yMin]) * $scale)}]] $branch]
}
set rank 0
foreach entry [lsort -integer -index 0 $centres] {
  dict set branch_rank [lindex $entry 1] $rank
  incr rank
}
puts "scan stitch: [dict size $branch_rank] clock branches"
foreach domain [array names members] {
  set ranked {}
  foreach entry $members($domain) {
    lassign $entry key inst branch
    lappend ranked [list [expr {[dict get $branch_rank $branch] * (1 << (2 * $order)) + $key}] $inst]
  }
  set members($domain) $ranked
}
set domains [lsort [array names members]]
foreach domain $domains {
  puts "domain $domain: [llength $members($domain)] scan flops"
}
if {[llength $domains] > $scan_chains} {
  stop_flow "more clock domains than chains"
}

# Share the chains among the domains by size, at least one each
array set share {}
set left $scan_chains
foreach domain $domains {
  set share($domain) 1
  incr left -1
}
while {$left > 0} {
  set best {}
  set best_length 0
  foreach domain $domains {
    set length [expr {double([llength $members($domain)]) / $share($domain)}]
    if {$length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  incr share($best)
  incr left -1
}

# Cut each domain's curve into pieces of equal length
set pieces {}
foreach domain $domains {
  set sorted [lsort -integer -index 0 $members($domain)]
  set count [llength $sorted]
  for {set k 0} {$k < $share($domain)} {incr k} {
    set first [expr {$k * $count / $share($domain)}]
    set last [expr {($k + 1) * $count / $share($domain) - 1}]
    set insts {}
    set sum_x 0.0
    foreach entry [lrange $sorted $first $last] {
      set inst [lindex $entry 1]
      lappend insts $inst
      set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
    }
    lappend pieces [list [expr {$sum_x / [llength $insts]}] $domain $insts]
  }
}

# Give the pieces to the chains whose pins lie in the same order along the edge
set ports {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  lappend ports [list [lindex [$bterm getFirstPinLocation] 1] $i]
}
set ports [lsort -integer -index 0 $ports]
set pieces [lsort -real -index 0 $pieces]

# Stitch each chain
set scan_out_gate_master [[ord::get_db] findMaster $scan_out_gate]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set chain_file [open $build_dir/chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: each chain from scan_in to scan_out, cells in shift order; every cell shifts its SI inverted to QN"
set lengths {}
foreach port $ports piece $pieces {
  set chain [lindex $port 1]
  lassign $piece centre domain insts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [$scan_in getFirstPinLocation] ok pin_x pin_y
  lassign [[lindex $insts 0] getLocation] x0 y0
  lassign [[lindex $insts end] getLocation] x1 y1
  if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
    set insts [lreverse $insts]
  }
  if {[is_synchroniser [[lindex $insts end] getName]]} {
    stop_flow "chain $chain ends on a synchroniser"
  }

  set source_net [$scan_in getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source_net
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
  }
  # Gate the chain's end with scan_en, so that scan_out stays low in functional use
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  lassign [[lindex $insts end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $scan_enable_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated_net
  if {$old_net ne "NULL"} {
    remove_dead_cone $old_net
  }

  puts $chain_file "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $insts]"
  foreach inst $insts {
    puts $chain_file [string map {\\ {}} [$inst getName]]
  }
  lappend lengths [llength $insts]
  puts "chain $chain: $domain, [llength $insts] cells"
}
close $chain_file
puts "scan stitch: [llength $lengths] chains, $total cells, longest [tcl::mathfunc::max {*}$lengths]"

check_stage -floorplanning
save_stage scan_stitch 1

# Write the stitched netlist for the equivalence check
write_verilog $build_dir/scan_stitch.v
