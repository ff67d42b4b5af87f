# layer range of given nets, which the router's global and detailed steps and its repairs keep to, save for the wire
# into a pin; nets behind buffers added later take it over
proc keep_net_layers {names layers} {
    set_net_routing -layers $layers $names
}

# global route of the placed design for its congestion map alone, with every route kept on the tracks
proc congestion_route {report} {
    global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $report
}
