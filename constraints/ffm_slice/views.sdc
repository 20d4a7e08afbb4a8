# Slice, functional mode for the timing views (ps, fF)

# As func.sdc without the port drivers: write_timing_model would count the driving cell
# into every arc, and the top drives the pins with its own cells.

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional operation, as in func.sdc.
set_case_analysis 0 [get_ports scan_en]

source constraints/ffm_slice/common.sdc

# Scan ports, timed at speed
set_input_delay {*}$outside -max 550 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
