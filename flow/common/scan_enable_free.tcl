# scan_en free for repair
#
# The functional constraints hold scan_en low, and the resizer leaves a constant net
# alone, so its scan-enable pins would stay on the bare port net and its own hold
# paths would go unrepaired. The case analysis is lifted here and put back by
# scan_enable_low.tcl.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
