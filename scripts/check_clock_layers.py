import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import clock_network, clock_ports, figure, load_layout, main_guard, net_shapes, segment_length, verdict

CHECK = "clock_layers"
LEAST_PCT = 95.0


def main():
    design, block, settings = load_layout(sys.argv[1])
    units = block.getDbUnitsPerMicron()
    first, last = settings["clock_layers"].split("-")
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = layers[layers.index(first):layers.index(last) + 1]

    # trunk nets: clock nets that drive only buffers, inverters and clock gates
    lengths = {}
    trunk = 0
    leaves = 0
    unrouted = []
    for port in clock_ports():
        nets, sinks = clock_network(block, port)
        for name, leaf in nets.items():
            if leaf:
                leaves += 1
                continue
            trunk += 1
            net = block.findNet(name)
            routed = False
            for layer, x0, y0, x1, y1, kind in net_shapes(net):
                if kind == "wire":
                    lengths[layer] = lengths.get(layer, 0) + segment_length(x0, y0, x1, y1)
                    routed = True
            if not routed:
                unrouted.append(name)
    total = sum(lengths.values())
    if trunk == 0:
        raise RuntimeError("no clock trunk net: the tree is not built")
    if total == 0:
        raise RuntimeError("the clock trunk has no routing")

    share = 100.0 * sum(lengths.get(layer, 0) for layer in allowed) / total
    figure("clock_trunk_nets", trunk)
    figure("clock_leaf_nets", leaves)
    figure("clock_trunk_um", total / units)
    for layer in layers:
        figure(f"clock_trunk_{layer}_um", lengths.get(layer, 0) / units)
    figure("clock_trunk_layer_share_pct", share)
    failures = []
    if share < LEAST_PCT:
        failures.append(f"{share:.2f}% of the trunk on {'/'.join(allowed)}, below {LEAST_PCT}%")
    if unrouted:
        failures.append(f"{len(unrouted)} trunk nets without routing, first {unrouted[0]}")
    verdict(CHECK, failures)


main_guard(CHECK, main)
