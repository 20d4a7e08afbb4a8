# Buffer tree for scan_en
#
# The functional constraints hold scan_en low by case analysis, and the
# resizer leaves a constant net alone, so its 2,500 scan-enable pins would be
# driven straight from the port. The case analysis is lifted for repair_design
# and put back afterwards; shift mode then finds a buffered net.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
