import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import clock_network, clock_ports, figure, load_layout, main_guard, segment_length, verdict, wire_items

CHECK = "clock_layers"
LEAST_PCT = 95.0
# met1 and met2 serve a trunk net only to reach its pins
ACCESS_LAYERS = ("met1", "met2")
LONGEST_ACCESS_UM = 10.0
LISTED = 20


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def access_pieces(wires, vias):
    # connected pieces of met1 and met2 metal, joined where boxes on one layer touch or a via stands in both
    boxes = [(layer, box, True) for layer, box in wires if layer in ACCESS_LAYERS]
    for via in vias:
        inside = [(layer, box) for layer, *box in via if layer in ACCESS_LAYERS]
        if len(inside) == 2:
            boxes.append((inside[0][0], tuple(inside[0][1]), False))
            boxes.append((inside[1][0], tuple(inside[1][1]), False))
    parent = list(range(len(boxes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index in range(len(boxes)):
        layer, box, _ = boxes[index]
        for other in range(index + 1, len(boxes)):
            if boxes[other][0] == layer and touching(box, boxes[other][1]):
                parent[find(other)] = find(index)
    # the two metal boxes of one via are one piece
    first_via = sum(1 for item in boxes if item[2])
    for index in range(first_via, len(boxes), 2):
        parent[find(index + 1)] = find(index)

    pieces = {}
    for index, (layer, box, is_wire) in enumerate(boxes):
        root = find(index)
        pieces.setdefault(root, [0, 0])
        if is_wire:
            pieces[root][0] += segment_length(*box)
            pieces[root][1] += 1
    return [piece for piece in pieces.values() if piece[1] > 0]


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
    long_pieces = []
    access_um = 0.0
    access_count = 0
    longest = (0.0, "")
    for port in clock_ports():
        nets, sinks = clock_network(block, port)
        for name, leaf in nets.items():
            if leaf:
                leaves += 1
                continue
            trunk += 1
            wires, vias = wire_items(block.findNet(name))
            if not wires:
                unrouted.append(name)
            for layer, box in wires:
                lengths[layer] = lengths.get(layer, 0) + segment_length(*box)
            for length, segments in access_pieces(wires, vias):
                length_um = length / units
                access_um += length_um
                access_count += 1
                if length_um > longest[0]:
                    longest = (length_um, name)
                if length_um > LONGEST_ACCESS_UM:
                    long_pieces.append((length_um, name, segments))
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
    figure("clock_trunk_access_pieces", access_count)
    figure("clock_trunk_access_um", access_um)
    figure("clock_trunk_longest_access_um", longest[0])
    figure("clock_trunk_longest_access_net", longest[1] or "none")
    figure("clock_trunk_long_access_pieces", len(long_pieces))
    figure("clock_trunk_long_access_nets", len({name for _, name, _ in long_pieces}))

    failures = []
    long_pieces.sort(reverse=True)
    for length_um, name, segments in long_pieces[:LISTED]:
        failures.append(f"{name}: {length_um:.1f} um on {'/'.join(ACCESS_LAYERS)} in one piece of {segments} segments, "
                        f"above {LONGEST_ACCESS_UM:.0f} um")
    if len(long_pieces) > LISTED:
        failures.append(f"{len(long_pieces) - LISTED} more pieces above {LONGEST_ACCESS_UM:.0f} um")
    if share < LEAST_PCT:
        failures.append(f"{share:.2f}% of the trunk on {'/'.join(allowed)}, below {LEAST_PCT}%")
    if unrouted:
        failures.append(f"{len(unrouted)} trunk nets without routing, first {unrouted[0]}")
    verdict(CHECK, failures)


main_guard(CHECK, main)
