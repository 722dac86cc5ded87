# Parasitics and timing model at one corner

source [file dirname [info script]]/corners.tcl

set source_dir $::env(HANDOFF_SOURCE)
set view_corner $::env(HANDOFF_CORNER)

# Load the final layout with this corner's libraries alone
# Each corner has a session of its own, because with several corners loaded
# a model takes the slow corner's clock-to-output delays.
set corners [list $view_corner [string toupper $view_corner]]
read_corner_libraries
read_db $source_dir/final.odb
set_thread_count $::env(HANDOFF_THREADS)

# Extract the routed wires
# The kit has one set of extraction rules, so every corner is extracted with it.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/minv_$view_corner.spef
read_spef $build_dir/minv_$view_corner.spef
set notes [open $build_dir/minv_$view_corner.spef.txt w]
puts $notes "minv_$view_corner.spef: extracted from $source_dir/final.odb with [file tail $rules] ($rules), the kit's only extraction rules, which every corner uses"
close $notes
puts "handoff: minv_$view_corner.spef extracted with $rules"

# Time functional mode on the built tree from the copy without driving cells
# A driving cell on the clock port would count into every arc of the model.
set ::clock_tree_built 1
read_mode func $::env(HANDOFF_SDC)
check_modes
puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $view_corner [worst_slack -max] [worst_slack -min]]
puts [format "handoff: %s mean clock arrival at the registers, clk %.1f ps, hclk %.1f ps" $view_corner \
  [mean_clock_arrival clk] [mean_clock_arrival hclk]]

# Write the model
write_timing_model -library_name minv_$view_corner -cell_name minv $build_dir/minv_$view_corner.lib
puts "handoff: minv_$view_corner.lib written"
