# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the registers of each spare group
set group_registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {kind pattern} $spare_groups {
    set index {}
    if {[regexp $pattern $name -> index]} {
      dict lappend group_registers $kind$index $inst
      break
    }
  }
}
foreach {kind pattern} $spare_groups {
  if {![llength [dict filter $group_registers key $kind*]]} {
    stop_flow "no register matches the spare group $kind"
  }
}

set tie_master [$db findMaster $spare_tie]
set disc [dbu [expr {$spare_radius / 2}]]
set spare_counts [dict create]
set kind_counts [dict create]
set tie_count 0
foreach group [lsort [dict keys $group_registers]] {
  set registers [dict get $group_registers $group]
  regexp {^[a-z]+} $group kind

  # Take the median place of the registers
  # A few registers of a lane can lie 60 um or more from the rest, and a mean
  # would then fall between the lane and its outliers.
  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $registers] / 2}]
  set centre_x [lindex [lsort -integer $xs] $middle]
  set centre_y [lindex [lsort -integer $ys] $middle]
  set clock_net [[[lindex $registers 0] findITerm CLK] getNet]

  # Deal the cells out kind by kind, so that every part of the disc gets a mix
  set queues {}
  foreach {label master count} [dict get $spare_mix $kind] {
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
      lappend queue [list $label $master spare_${group}_${label}_$i]
    }
    lappend queues $queue
  }
  set cells {}
  while {[llength [join $queues]]} {
    set rest {}
    foreach queue $queues {
      if {[llength $queue]} {
        lappend cells [lindex $queue 0]
        lappend rest [lrange $queue 1 end]
      }
    }
    set queues $rest
  }

  # Place the spares on a sunflower spiral over the disc, and list their inputs by angle
  set inputs {}
  set k 0
  foreach cell $cells {
    lassign $cell label master name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set angle [expr {$k * acos(-1) * (3 - sqrt(5))}]
    set distance [expr {$disc * sqrt(($k + 0.5) / [llength $cells])}]
    set dx [expr {$distance * cos($angle)}]
    set dy [expr {$distance * sin($angle)}]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($centre_x + $dx)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($centre_y + $dy)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$clock_net eq "NULL"} {
          stop_flow "the registers of spare group $group have no clock"
        }
        $iterm connect $clock_net
      } else {
        lappend inputs [list [expr {atan2($dy, $dx)}] $iterm $x $y]
      }
    }
    dict incr spare_counts $group
    dict incr kind_counts $label
    incr k
  }

  # Tie the inputs low, a tie cell for each sector of the disc
  set inputs [lsort -real -index 0 $inputs]
  set ties [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set t 0} {$t < $ties} {incr t} {
    set sector [lrange $inputs [expr {$t * $spare_tie_loads}] [expr {($t + 1) * $spare_tie_loads - 1}]]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$t]
    set net [odb::dbNet_create $block spare_${group}_low_$t]
    [$tie findITerm L] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $sector {
      lassign $entry direction iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $sector]}] [expr {$sum_y / [llength $sector]}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr tie_count
  }
  puts [format "spares %s: %d cells and %d ties around (%.1f %.1f) um, the median of %d registers" \
    $group [dict get $spare_counts $group] $ties [micron $centre_x] [micron $centre_y] [llength $registers]]
}

# Keep repair and buffering off the spare gates and ties
# The tie nets are held as well, so that each tie keeps its sector rather than
# getting more ties and buffers behind it. The spare flops stay free, because
# the tree builder stops at a flop that is set dont_touch when it reconnects
# the clock pin.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Sum up the groups and the mix for the stage report
set spare_total [tcl::mathop::+ {*}[dict values $spare_counts]]
set spare_summary [format "spare cells: %d in %d groups (%s), %d tie cells; mix %s" \
  $spare_total [dict size $spare_counts] [join [lmap {group count} $spare_counts {list $group $count}] ", "] \
  $tie_count [join [lmap {label count} $kind_counts {list $label $count}] ", "]]
puts $spare_summary
