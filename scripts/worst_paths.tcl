# Worst paths timed again with their input pins

source [file join [pwd] flow corners.tcl]

set mode $::env(WORST_MODE)
set corner_name $::env(WORST_CORNER)
set report_path $::env(WORST_REPORT)

# Read the cells at this corner alone, as the layout stages read them
set corners [dict create [string tolower $corner_name] $corner_name]
read_corner_libraries
read_verilog $::env(WORST_NETLIST)
link_design $design
set_thread_count 1
set_cmd_units -time ns

# Read the sign-off's parasitics and its constraints as it applied them
read_spef $::env(WORST_SPEF)
read_sdc $::env(WORST_SDC)

# Stop on a loaded net that the parasitics leave out
# Unread inputs, spare cells and unused adder outputs drive nothing and have
# no parasitics, so only a driver with a load counts.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop_flow "no annotation summary from the parasitics"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {$driver eq {}} {
    set driver [get_pins $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {{} NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads ne {}} {
    lappend loaded $name
  }
}
puts "worst paths: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {$loaded ne {}} {
  stop_flow "[llength $loaded] loaded drivers have no parasitics, [lindex $loaded 0] the first"
}

# Time each path again through its own pins
set requests {}
source $::env(WORST_REQUESTS)
set report [open $report_path.part w]
foreach request $requests {
  lassign $request name kind start through end edge
  set from [get_ports -quiet $start]
  if {$from eq {}} {
    set from [get_cells $start]
  }
  set through_options {}
  foreach pin $through {
    lappend through_options -through [get_pins $pin]
  }
  with_output_to_variable text {
    report_checks -path_delay $kind -from $from {*}$through_options -${edge}_to [get_pins $end] \
      -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4
  }
  puts $report "worst paths: path $name"
  puts -nonewline $report $text
  puts "worst paths: $mode $corner_name $name timed"
}
close $report
file rename -force $report_path.part $report_path
puts "worst paths: [llength $requests] paths of $mode at $corner_name in $report_path"
