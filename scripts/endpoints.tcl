# Setup endpoints under a slack bound, with logic depth and wire share
#
# An own timing session at one corner: the routed netlist, the sign-off's
# parasitics and one mode's constraints. Each endpoint under the bound is
# written with its worst path's start, slack, cells and the delay of its
# wires and cells along the data path.

source [file join [pwd] flow corners.tcl]

set corner_name $::env(ENDPOINTS_CORNER)
set bound_ps $::env(ENDPOINTS_BOUND_PS)
set out_path $::env(ENDPOINTS_OUT)

set corners [dict create [string tolower $corner_name] $corner_name]
read_corner_libraries
read_verilog $::env(ENDPOINTS_NETLIST)
link_design $design
set_thread_count 4

read_spef $::env(ENDPOINTS_SPEF)
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $::env(ENDPOINTS_SDC)
}
puts -nonewline $messages
if {[regexp -line {^.*(not found|ERROR).*$} $messages line]} {
  stop_flow "the constraints do not apply as written: $line"
}

# Every loaded driver must have parasitics
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop_flow "no annotation summary from the parasitics"
}
puts "endpoints: $unannotated drivers without parasitics (unloaded drivers among them)"

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound_ps -sort_by_slack]
puts "endpoints: [llength $paths] endpoints under $bound_ps ps"

set out [open $out_path.part w]
puts $out [join {endpoint start slack_ps data_ps cells wire_ps cell_ps clock} \t]
foreach path $paths {
  set end_pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  if {$clock eq {}} {
    set clock -
  } else {
    set clock [get_property $clock full_name]
  }
  set points [get_property $path points]
  set cells 0
  set wire 0.0
  set cell 0.0
  set first {}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr cells
      }
    } else {
      set first $arrival
    }
    set previous $arrival
  }
  set data [expr {$previous - $first}]
  puts $out [join [list $end_pin $start [format %.1f $slack] [format %.1f $data] $cells \
    [format %.1f $wire] [format %.1f $cell] $clock] \t]
}
close $out
file rename -force $out_path.part $out_path
puts "endpoints: wrote $out_path"
