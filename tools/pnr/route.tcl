# Repair on the routed wires

# Repair limits, setup and hold on extracted parasitics, routing and extracting each round again
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
