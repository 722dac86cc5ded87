# Repair on the routed wires

# Repair limits, setup and hold on extracted parasitics, routing and extracting each round again
# The delay cells are free for this step alone, as in hold repair before it.
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_dont_use $hold_cells
