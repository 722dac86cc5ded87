# MINV scan shift mode

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan controls
# Shift runs in test mode, where the raw resets bypass the reset synchronisers and the macros' chip enables are held low.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scanned flop loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Fabric ports
set fabric_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core ports, rst_n among them, which test mode passes to the registers as a plain synchronous input
set core_inputs [get_ports -filter "direction == input" {issue_* qr_* det_* vec_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {issue_* cmpl_* det_* vec_*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan and test ports on both clocks, since a chain of either domain may start or end at any of them
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max 3000 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 -add_delay [get_ports scan_out*]

# Clock crossings
# The tester clocks have no fixed phase between them, and the synchronisers stay unscanned. A path into either clock is bounded by one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 10000
# A path into clk is bounded by one shift period, for the same reason in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 10000
# Hold between the tester clocks has no fixed phase to check against; the synchronisers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold from hclk into clk is left out for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
