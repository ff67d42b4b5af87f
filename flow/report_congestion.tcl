source flow/setup.tcl
congestion_route $::env(REPORT_FILE)
