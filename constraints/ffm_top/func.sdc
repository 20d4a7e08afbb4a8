# Top level, functional mode (ps, fF)

# Core and fabric clocks, asynchronous to each other
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/ffm_top/common.sdc

# Scan ports, timed at speed here as well. The scan inputs of the flops keep
# their checks with scan_en low, so the flow repairs the shift paths too.
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 380 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]
