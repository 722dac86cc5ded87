# Global route and repair on its parasitics

source [file dirname [info script]]/corners.tcl

load_corner_stage cts
set block [ord::get_db_block]
read_modes {estimate_parasitics -placement}

# Route globally and stop on overflow
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {report_name args} {
  global build_dir
  if {[catch {
    with_output_to_variable route_log {
      global_route -congestion_report_file $build_dir/reports/$report_name.rpt {*}$args
    }
  } message]} {
    stop_flow "global route overflows ($message), see $build_dir/reports/$report_name.rpt"
  }
  puts $route_log
  set summary "no overflow"
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> edges tracks]} {
    append summary ", $tracks tracks over the adjusted capacity on $edges gcell edges"
  }
  return $summary
}
set first_route [route_globally congestion_global -verbose]
estimate_parasitics -global_routing
set before [scene_slacks]
puts "global route, before repair:\n[join $before \n]"

# Repair limits, setup and hold on the global routes
# Limits are repaired again after hold, whose buffers load long nets, and with
# a margin, as the detailed routes slowed some edges by a further 7%.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin
hold_pass_through_buffers
detailed_placement
set final_route [route_globally congestion_repaired -end_incremental]
check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_modes

# Write the report
write_stage_report route_global "global route: $final_route; [cell_summary]"
set report [open $build_dir/reports/route_global.txt a]
puts $report "first route: $first_route"
puts $report "before repair:\n[join $before \n]"
close $report

save_stage route_global
