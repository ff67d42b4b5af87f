# layer range of given nets, which the router's global and detailed steps and its repairs keep to, save for the wire
# into a pin; nets behind buffers added later take it over
proc keep_net_layers {names layers} {
    set_net_routing -layers $layers $names
}
