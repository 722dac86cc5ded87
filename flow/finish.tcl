# Fill, final checks and the final views

source [file dirname [info script]]/corners.tcl

load_corner_stage route
set block [ord::get_db_block]

# Fill the gaps in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the rules, the wiring and the supplies
set drc_file $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_file
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
if {$markers > 0} {
  puts "WARNING: the rule check finds $markers markers, see $drc_file"
}
run_hook finish
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final views before extraction, which drops the router's patches
save_stage final 1
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Time the final layout at both corners and in both modes
read_modes {extract_for_timing final}
check_modes
write_stage_report final "final: $markers markers; [cell_summary]"
