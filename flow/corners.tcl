# Timing at both corners and in both modes

source [file dirname [info script]]/common.tcl

# Take the timer's notes that reading a mode may give and that are no fault
set accepted_notes {}
run_hook accepted_notes

# Read the technology, and the cells and macro at every corner
# The macro has one Liberty view, a typical one, so each corner reads the same file.
proc read_corner_libraries {} {
  global platform tech_lef macro_lef macro_lib vts corners corner corner_libraries
  define_corners {*}[dict keys $corners]
  read_lef $tech_lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $macro_lef
  set corner_libraries [dict create]
  foreach vt $vts {
    foreach slow [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
      if {[string match *FAKE* $slow]} {
        continue
      }
      dict for {name tag} $corners {
        set lib [string map [list _${corner}_ _${tag}_] $slow]
        read_liberty -corner $name $lib
        dict lappend corner_libraries $name $lib
      }
    }
  }
  dict for {name tag} $corners {
    read_liberty -corner $name $macro_lib
    dict lappend corner_libraries $name $macro_lib
  }
}

# Load the database of an earlier stage at every corner
proc load_corner_stage {name} {
  global build_dir thread_count dont_use signal_layers clock_layers
  read_corner_libraries
  read_db $build_dir/$name.odb
  set_thread_count $thread_count
  set_dont_use $dont_use
  set_layer_values
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read one mode's constraints and stop on any that matches nothing
proc read_mode {mode path} {
  global accepted_notes
  with_output_to_variable messages {
    read_sdc -mode $mode $path
  }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    set code {}
    regexp {STA-\d+} $line code
    if {[regexp {not found|WARNING STA|ERROR} $line] && [lsearch -exact $accepted_notes $code] < 0} {
      stop_flow "the $mode constraints do not apply as written: $line"
    }
  }
}

# Read both modes with the built tree, and give shift mode its scenes
# The parasitics command runs first, as the port budgets count from the mean
# clock arrival, and again for the new scenes, which start without parasitics.
proc read_modes {parasitics} {
  global corners corner_libraries
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_mode func $::env(FLOW_SDC)
  read_mode shift $::env(FLOW_SHIFT_SDC)
  dict for {name tag} $corners {
    define_scene shift_$name -mode shift -liberty [dict get $corner_libraries $name]
  }
  uplevel #0 $parasitics
  run_hook constraints
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {name} {
  global platform build_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Check the constraints of both modes
# An input port without loads, whose delay counts from a reference pin, is
# reported as an unconstrained endpoint of its own. Such ports are passed by.
proc check_modes {} {
  set block [ord::get_db_block]
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Warning:* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
      continue
    }
    lappend faults $name
  }
  if {$faults ne {}} {
    puts -nonewline $report
    stop_flow "check_setup reports [llength $faults] unconstrained or unclocked pins, [lindex $faults 0] the first"
  }
}

# Worst and total slack of each scene, setup and hold
proc scene_slacks {} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%-9s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $lines
}

# Cells and their area, macros, taps and fill aside, and the utilisation with the macros
proc cell_summary {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + $inst_area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  return [format "%d cells, %.1f um2 of cells, utilisation %.2f %%" $cells $area [expr {100 * ($area + $macro_area) / $core_area}]]
}

# Write a stage's report: a summary line, the slack of each scene, the worst paths
proc write_stage_report {name summary} {
  global build_dir
  set slacks [scene_slacks]
  puts $summary
  puts [join $slacks \n]
  with_output_to_variable paths {
    foreach scene [sta::scenes] {
      report_checks -path_delay max -scene [$scene name] -group_path_count 3 -fields {slew cap fanout} -digits 1
      report_checks -path_delay min -scene [$scene name] -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  }
  set report [open $build_dir/reports/$name.txt w]
  puts $report $summary
  puts $report [join $slacks \n]
  puts $report $paths
  close $report
}
