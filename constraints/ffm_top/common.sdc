# Derates, drivers, loads, port budgets and crossings of both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The landing-buffer macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Ingress, west edge
set ingress_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$core_outside -max 380 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 380 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Results, east edge
set_input_delay {*}$core_outside -max 470 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set result_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$core_outside -max 470 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AHB-Lite, north edge; hresetn is a synchronous input like the bus
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan chains 0 to 7 shift on clk, chain 8 on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Scan enable
# The tester switches scan_en between shift and capture 0 to 4.0 ns after each shift
# clock's edge, and the flops and clock gates of each clock take it against their own
# clock. Against the other clock, which is asynchronous, it is bounded to one shift
# period and has no hold check. The functional mode holds scan_en low, which leaves
# these delays and bounds without effect there.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
foreach {launch capture} {clk hclk hclk clk} {
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture] 10000
  set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
}

# Core reset
# rst_n is asynchronous and only reaches the first stage of its synchronizer.
# That path is bounded to one core period, and hold has no meaning for it.
set reset_first_stage [get_pins u_core_reset.u_sync.stage1_q*/D]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage 943
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# Handshake crossings between clk and hclk
# Status crosses from clk to hclk and CONTROL from hclk to clk, each by a
# copy register that is loaded only while the other side waits for the
# acknowledge, and captured two synchronizer stages later. Each copy to
# capture path is bounded to one core period, so the word is settled long
# before the capture, and hold does not apply between asynchronous clocks.
# The request and the acknowledge enter the other clock only through the D pin
# of a first synchronizer stage and are bounded the same way. The scan input
# of those stages stays timed in its own clock.
foreach crossing {status control} {
  set copy_registers [get_cells u_${crossing}_send.copy*]
  set capture_registers [get_cells u_${crossing}_receive.value*]
  set_max_delay -ignore_clock_latency -from $copy_registers -to $capture_registers 943
  set_false_path -hold -from $copy_registers -to $capture_registers

  set request [get_cells u_${crossing}_receive.request*]
  set request_first_stage [get_pins u_${crossing}_send.u_request_sync.stage1_q*/D]
  set_max_delay -ignore_clock_latency -from $request -to $request_first_stage 943
  set_false_path -hold -from $request -to $request_first_stage

  set acknowledge [get_cells u_${crossing}_send.acknowledge*]
  set acknowledge_first_stage [get_pins u_${crossing}_receive.u_acknowledge_sync.stage1_q*/D]
  set_max_delay -ignore_clock_latency -from $acknowledge -to $acknowledge_first_stage 943
  set_false_path -hold -from $acknowledge -to $acknowledge_first_stage
}
