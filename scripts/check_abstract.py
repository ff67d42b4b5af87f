import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (ROOT, box_in_polygon, figure, interval_union, main_guard, outline_spans, split_tcl_list,
                          tcl_settings, verdict)

CHECK = "abstract"
TOLERANCE = 0.0015

# the pin script needs the floorplan's variables only for positions, so with them set to zero it still gives each
# pin's layer and the insets
PIN_PLAN = r"""
source flow/settings.tcl
set script [read [open flow/pins.tcl]]
foreach name [regexp -all -inline {\$[A-Za-z_]\w*} $script] {
    set name [string range $name 1 end]
    if {![info exists $name]} { set $name 0.0 }
}
proc place_pin {args} {
    set options [dict create {*}$args]
    puts [list PIN [dict get $options -pin_name] [dict get $options -layer]]
}
eval $script
foreach name [info vars *_inset] { puts [list INSET $name [set $name]] }
"""


def pin_plan():
    result = subprocess.run(["tclsh"], input=PIN_PLAN, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"flow/pins.tcl: {result.stderr.strip()}")
    layers = {}
    insets = {}
    for line in result.stdout.splitlines():
        words = split_tcl_list(line)
        if words[0] == "PIN":
            layers[words[1]] = words[2]
        elif words[0] == "INSET":
            insets.setdefault(words[1].split("_")[0], []).append(float(words[2]))
    if not layers:
        raise RuntimeError("flow/pins.tcl places no pin")
    return layers, insets


def lef_tokens(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    return text.replace(";", " ; ").split()


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def read_abstract(path):
    tokens = lef_tokens(path)
    macro = {"pins": {}, "obs": [], "size": None, "name": None}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
        elif word == "SIZE":
            words, index = statement(tokens, index)
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PORT":
                    index = read_shapes(tokens, index + 1, pin["shapes"])
                    continue
                words, index = statement(tokens, index)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            macro["pins"][name] = pin
            index += 2
        elif word == "OBS":
            index = read_shapes(tokens, index + 1, macro["obs"])
        elif word in ("END", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            if word == "END":
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] != "END" else 1
            else:
                index = statement(tokens, index)[1]
        else:
            index = statement(tokens, index)[1]
    return macro


def read_shapes(tokens, index, shapes):
    # shapes of a PORT or OBS block up to its END, each as (layer, kind, numbers)
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if word != "MASK"]
            shapes.append((layer, words[0], numbers))
    return index + 1


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return design, points
    raise RuntimeError(f"no DIEAREA in {path}")


def read_ports(path, top):
    ports = {}
    inside = False
    with open(path) as file:
        for line in file:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line) if inside else None
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        ports[name] = direction.upper()
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise RuntimeError(f"no ports of module {top} in {path}")
    return ports


def layer_directions(tech_lef):
    directions = {}
    pitches = {}
    routing = []
    layer = None
    for words in (line.split() for line in open(tech_lef)):
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing.append(layer)
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches[layer] = float(words[1])
    return routing, directions, pitches


def cycle(points):
    points = [(round(x, 3), round(y, 3)) for x, y in points]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    start = points.index(min(points))
    return points[start:] + points[:start]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    starts = sorted(rects)
    active = []
    next_rect = 0
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        while next_rect < len(starts) and starts[next_rect][0] <= left:
            active.append(starts[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = interval_union([[rect[1], rect[3]] for rect in active])
        area += (right - left) * sum(high - low for low, high in spans)
    return area


def clip(rects, boxes):
    clipped = []
    for x0, y0, x1, y1 in rects:
        for bx0, by0, bx1, by1 in boxes:
            box = (max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1))
            if box[0] < box[2] and box[1] < box[3]:
                clipped.append(box)
    return clipped


def polygon_rects(numbers):
    points = list(zip(numbers[0::2], numbers[1::2]))
    xs = sorted({x for x, _ in points})
    return [(left, low, right, high) for left, right in zip(xs, xs[1:])
            for low, high in outline_spans(points, left)]


def main():
    lef_path, def_path, netlist_path = sys.argv[1:4]
    for path in (lef_path, def_path, netlist_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    settings = tcl_settings(["tech_lef", "signal_layers", "supply_layer", "reserved_layer", "reserved_origin",
                             "reserved_pitch"])
    routing, directions, pitches = layer_directions(settings["tech_lef"])
    first, last = settings["signal_layers"].split("-")
    signal_layers = routing[routing.index(first):routing.index(last) + 1]
    supply_layer = settings["supply_layer"]
    planned, insets = pin_plan()
    design, die = read_die(def_path)
    macro = read_abstract(lef_path)
    ports = read_ports(netlist_path, design)
    failures = []

    # size and outline
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    if min(x for x, _ in die) != 0 or min(y for _, y in die) != 0:
        failures.append("the die does not start at the origin")
    if macro["name"] != design:
        failures.append(f"macro {macro['name']} is not the design {design}")
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        failures.append(f"SIZE {macro['size']} is not the die's {width} by {height}")
    outlines = [numbers for layer, kind, numbers in macro["obs"] if layer == "OVERLAP"]
    if len(outlines) != 1:
        failures.append(f"{len(outlines)} shapes on OVERLAP, not one outline")
    elif cycle(list(zip(outlines[0][0::2], outlines[0][1::2]))) != cycle(die):
        failures.append(f"the OVERLAP outline {outlines[0]} is not the die's")
    layers_in_order = [layer for layer, _, _ in macro["obs"]]
    if outlines and layers_in_order[-1] != "OVERLAP":
        failures.append("OVERLAP is not the last layer of the obstruction")

    # no shape in the notch
    obstructions = {}
    for layer, kind, numbers in macro["obs"]:
        if layer == "OVERLAP":
            continue
        rects = [tuple(numbers)] if kind == "RECT" else polygon_rects(numbers)
        for rect in rects:
            box = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            obstructions.setdefault(layer, []).append(box)
            if not box_in_polygon(die, box):
                failures.append(f"obstruction on {layer} at {box} lies outside the outline")
    for name, pin in macro["pins"].items():
        for layer, kind, numbers in pin["shapes"]:
            box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            if not box_in_polygon(die, box):
                failures.append(f"pin {name} on {layer} at {box} lies outside the outline")

    # every port at the die edge, on its layer from the pin placement
    edges = [(x0, y0, x1, y1) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])]
    for name, direction in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
            continue
        if pin["direction"] != direction:
            failures.append(f"pin {name} is {pin['direction']}, the port {direction}")
        if name not in planned:
            failures.append(f"port {name} has no place in flow/pins.tcl")
            continue
        layer = planned[name]
        shapes = [shape for shape in pin["shapes"] if shape[1] == "RECT"]
        if len(shapes) != 1 or shapes[0][0] != layer:
            failures.append(f"pin {name} has {[shape[0] for shape in pin['shapes']]}, not one rectangle on {layer}")
            continue
        x0, y0, x1, y1 = shapes[0][2]
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        at_edge = False
        for ex0, ey0, ex1, ey1 in edges:
            horizontal = ey0 == ey1
            if horizontal == (directions.get(layer) == "HORIZONTAL"):
                continue
            if horizontal and min(ex0, ex1) <= x0 and x1 <= max(ex0, ex1):
                distance = abs(centre_y - ey0)
            elif not horizontal and min(ey0, ey1) <= y0 and y1 <= max(ey0, ey1):
                distance = abs(centre_x - ex0)
            else:
                continue
            if any(abs(distance - inset) <= TOLERANCE for inset in insets.get(layer, [])):
                at_edge = True
        if not at_edge:
            failures.append(f"pin {name} on {layer} at ({centre_x:.3f}, {centre_y:.3f}) stands at no die edge that "
                            f"suits its layer, at the insets {insets.get(layer)}")
    for name, pin in macro["pins"].items():
        if name not in ports and pin["use"] not in ("POWER", "GROUND"):
            failures.append(f"pin {name} is no port of the netlist")

    # supply pins on the supply layer, which carries no obstruction
    for use in ("POWER", "GROUND"):
        pins = [name for name, pin in macro["pins"].items() if pin["use"] == use
                and pin["shapes"] and all(shape[0] == supply_layer for shape in pin["shapes"])]
        if not pins:
            failures.append(f"no {use} pin on {supply_layer}")
        figure(f"abstract_{use.lower()}_shapes", sum(len(macro["pins"][name]["shapes"]) for name in pins))
    if supply_layer in obstructions:
        failures.append(f"{len(obstructions[supply_layer])} obstructions on {supply_layer}")

    # the signal layers are obstructed over the outline, and the reserved layer everywhere but within one
    # routing pitch of a reserved track
    outline = polygon_rects([value for point in die for value in point])
    outline_area = union_area(outline)
    reserved = settings["reserved_layer"]
    origin = float(settings["reserved_origin"])
    pitch = float(settings["reserved_pitch"])
    bands = [(origin + track * pitch - pitches[reserved], 0, origin + track * pitch + pitches[reserved], height)
             for track in range(int((width - origin) // pitch) + 1)]
    band_area = union_area(clip(outline, bands))
    for layer in signal_layers:
        rects = clip(obstructions.get(layer, []), outline)
        if layer == reserved:
            share = 100.0 * (union_area(rects + clip(outline, bands)) - band_area) / (outline_area - band_area)
            open_share = 100.0 - 100.0 * union_area(clip(rects, bands)) / band_area
            figure(f"abstract_{layer}_reserved_band_open_pct", open_share)
        else:
            share = 100.0 * union_area(rects) / outline_area
        figure(f"abstract_{layer}_obstructed_pct", share)
        if share < 99.0:
            failures.append(f"{layer} is obstructed over {share:.2f}% of the outline"
                            + (" outside the reserved tracks" if layer == reserved else ""))

    figure("abstract_pins", len(macro["pins"]))
    figure("abstract_ports", len(ports))
    figure("abstract_obstructions", sum(len(rects) for rects in obstructions.values()))
    verdict(CHECK, failures)


main_guard(CHECK, main)
