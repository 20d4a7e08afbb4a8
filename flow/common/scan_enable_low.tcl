# Case analysis on scan_en back in place

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
