# MINV functional mode, 1 GHz speed grade

# Core and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan controls
# Functional use holds test_mode low, so the reset synchronisers and the macros' chip enables are timed in their functional setting.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low, so only the functional data of each flop and clock gate is timed.
set_case_analysis 0 [get_ports scan_en]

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

# Issue and completion
set issue_inputs [get_ports -filter "direction == input" issue_*]
set_input_delay {*}$core -max 552 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 448 [get_ports {issue_ready cmpl_*}]
set_output_delay {*}$core -min 0 [get_ports {issue_ready cmpl_*}]

# QR write port
set_input_delay {*}$core -max 400 [get_ports qr_*]
set_input_delay {*}$core -min 0 [get_ports qr_*]

# Detector read port
set det_inputs [get_ports -filter "direction == input" det_*]
set det_outputs [get_ports -filter "direction == output" det_*]
set_input_delay {*}$core -max 400 $det_inputs
set_input_delay {*}$core -min 0 $det_inputs
set_output_delay {*}$core -max 448 $det_outputs
set_output_delay {*}$core -min 0 $det_outputs

# Pass-through bus
set_input_delay {*}$core -max 500 [get_ports vec_in_*]
set_input_delay {*}$core -min 0 [get_ports vec_in_*]
set_output_delay {*}$core -max 500 [get_ports vec_out_*]
set_output_delay {*}$core -min 0 [get_ports vec_out_*]

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 [concat $ahb_outputs [get_ports irq]]
set_output_delay {*}$fabric -min 0 [concat $ahb_outputs [get_ports irq]]

# Scan and test ports on both clocks, since a chain of either domain may start or end at any of them
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max 500 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 500 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 -add_delay [get_ports scan_out*]

# Resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 500 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n asserts the core reset synchroniser asynchronously; one core period bounds its arrival at both stages. The removal check stays, as the port is timed from the mean clock arrival.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# hresetn asserts the fabric reset synchroniser asynchronously; one fabric period bounds its arrival at both stages.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] 2500

# Clock crossings
# clk and hclk are asynchronous. A path into hclk is bounded by one hclk period, so a word that a synchronised strobe qualifies has settled before the strobe leaves its second stage.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 2500
# A path into clk is bounded by one clk period, for the same reason in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
# Hold between the asynchronous clocks has no fixed phase to check against; the synchronisers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold from hclk into clk is left out for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
