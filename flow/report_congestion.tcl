source flow/setup.tcl
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $::env(REPORT_FILE)
