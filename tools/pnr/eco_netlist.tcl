# Netlist update of a routed block

# Take on the patched netlist: new cells are placed, repaired and routed globally
update_layout -extract_args [list -ext_model_file $platform/rcx_patterns.rules] $eco_netlist
