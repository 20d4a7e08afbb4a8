# Top level, scan shift mode (ps, fF)

# Shift clocks, still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan_en is left free here, unlike in the functional mode, so that its switch between
# shift and capture is timed against its budget in common.sdc. OpenSTA also stops the
# clock at a clock gate whose test enable is held high.

source constraints/ffm_top/common.sdc

# Scan ports, from the tester; chains 0 to 7 shift on clk and chain 8 on hclk
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]
