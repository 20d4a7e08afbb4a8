# Scan flops, then the constraints again

source flow/common/scan_swap.tcl

# The swap creates every flop anew, and the deleted flops leave the crossing
# exceptions without their registers. Clear the timer's constraints and read
# the committed SDC again, so that the exceptions name the scan flops.
sta::clear_sta
read_sdc $::env(TOP_SDC)
