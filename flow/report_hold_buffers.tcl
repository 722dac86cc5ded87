# Hold buffers by endpoint class

source [file dirname [info script]]/settings.tcl

set build_dir $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Tell whether an instance is a hold buffer of the repair
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Name the class of an endpoint pin
# A scan flop's SI pin is reached only in shift mode, its D pin in both modes.
proc endpoint_class {iterm} {
  global macro_master
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq $macro_master} {
    switch -glob -- $pin {
      addr_in* { return "SRAM address" }
      wd_in* { return "SRAM write data" }
      w_mask_in* { return "SRAM write mask" }
      default { return "SRAM control" }
    }
  }
  if {[regexp {^SDF} $master]} {
    switch -- $pin {
      SI { return "scan link (shift)" }
      SE { return "scan enable" }
      default { return "register data" }
    }
  }
  if {[regexp {^ICG} $master]} {
    return "clock gate enable"
  }
  return "other cell ($master/$pin)"
}

# Follow a hold buffer's output through buffers and inverters to its endpoints
proc hold_endpoints {inst} {
  set endpoints {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
      lappend endpoints {*}[hold_endpoints $load]
    } else {
      lappend endpoints [endpoint_class $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend endpoints "output port"
  }
  return $endpoints
}

# Find the driver in front of a chain of hold buffers
proc chain_source {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    return [chain_source [$driver getInst]]
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port"
  }
  if {$driver ne "NULL" && [regexp {^input[0-9]+$} [[$driver getInst] getName]]} {
    return "port"
  }
  return "cell"
}

# Count the buffers of each class, where a buffer counts once for the class of its first endpoint
set buffers [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set classes [lsort -unique [hold_endpoints $inst]]
  set class [lindex $classes 0]
  if {[llength $classes] > 1} {
    set class "mixed"
  } elseif {$class eq "register data" && [chain_source $inst] eq "port"} {
    set class "register data from a port"
  }
  dict incr buffers $class
}

# Write the report
set path $build_dir/reports/hold_buffers_$stage.txt
set report [open $path w]
puts $report "hold buffers in $stage: $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $buffers] {
  puts $report [format "%-40s %6d %5.1f %%" $class $count [expr {100.0 * $count / max($total, 1)}]]
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $report [format "%-40s %6d" $master $count]
}
close $report
puts [exec cat $path]
