# Detailed route

source [file dirname [info script]]/corners.tcl

load_corner_stage route_global
set block [ord::get_db_block]
read_modes {estimate_parasitics -global_routing}

# Route in detail along the global routes
set drc_file $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
run_hook route

# Count the markers that the router left
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
if {$markers > 0} {
  puts "WARNING: the router left $markers markers, see $drc_file"
}
save_stage route

# Time the routed layout at both corners and in both modes
# The database is saved first, as extraction drops the router's patches.
extract_for_timing route
write_stage_report route "detailed route: $markers markers; [cell_summary]"
