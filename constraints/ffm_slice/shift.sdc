# Slice, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free here, unlike in the functional mode. Its switch between shift and
# capture is then timed at the shift clock, and the clock gates pass the clock in OpenSTA,
# which stops the edge at a gate whose test enable is held high.

source constraints/ffm_slice/driver.sdc
source constraints/ffm_slice/common.sdc

# Scan ports
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
