import csv
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (interval_subtract, interval_union, load_layout, net_shapes, outline_spans, polygon_contains,
                          tcl_settings)

EDGE_ORDER = ["bottom", "right", "notch_bottom", "notch_left", "notch_top", "notch_right", "top", "left"]


def die_outline(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0:
        raise RuntimeError("the die's bounding box must start at the origin")
    return points


def region_rects(points, cuts):
    # the outline less the cuts, in vertical strips with equal neighbours joined
    xs = sorted({x for x, _ in points} | {x for cut in cuts for x in (cut[0], cut[2])})
    xs = [x for x in xs if 0 <= x <= max(x for x, _ in points)]
    starts = sorted(cuts, key=lambda cut: cut[0])
    active = []
    next_cut = 0
    strips = []
    for left, right in zip(xs, xs[1:]):
        while next_cut < len(starts) and starts[next_cut][0] <= left:
            active.append(starts[next_cut])
            next_cut += 1
        active = [cut for cut in active if cut[2] > left]
        spans = interval_subtract(outline_spans(points, left), [[cut[1], cut[3]] for cut in active])
        if strips and strips[-1][1] == left and strips[-1][2] == spans:
            strips[-1][1] = right
        else:
            strips.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in strips for low, high in spans]


def edges_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            facing_up = not polygon_contains(points, (x0 + x1) / 2, y0 + 0.5)
            if y0 in (min(ys), max(ys)):
                name = "bottom" if y0 == min(ys) else "top"
            else:
                name = "notch_bottom" if facing_up else "notch_top"
            edges.append((name, "HORIZONTAL", y0, min(x0, x1), max(x0, x1)))
        else:
            facing_right = not polygon_contains(points, x0 + 0.5, (y0 + y1) / 2)
            if x0 in (min(xs), max(xs)):
                name = "left" if x0 == min(xs) else "right"
            else:
                name = "notch_left" if facing_right else "notch_right"
            edges.append((name, "VERTICAL", x0, min(y0, y1), max(y0, y1)))
    return edges


def pin_edge(edges, direction, box):
    # a pin on a vertical layer leaves across a horizontal edge, and the reverse
    x0, y0, x1, y1 = box
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    best = None
    for name, orientation, position, low, high in edges:
        if orientation == direction:
            continue
        if orientation == "HORIZONTAL" and low <= x0 and x1 <= high:
            distance = abs(centre_y - position)
        elif orientation == "VERTICAL" and low <= y0 and y1 <= high:
            distance = abs(centre_x - position)
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, name, orientation, position)
    return best and best[1:]


def antenna_lines(path):
    lines = {}
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                break
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0].startswith("ANTENNA"):
                lines.setdefault(pin, []).append(" ".join(words))
    return lines


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    def_path, tool_lef, lef_path, csv_path = sys.argv[1:5]
    design, block, settings = load_layout(def_path)
    supply_layer = tcl_settings(["supply_layer"])["supply_layer"]
    tech = block.getDb().getTech()
    units = block.getDbUnitsPerMicron()
    points = die_outline(block)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)

    # routing layers below the supply layer are obstructed over the whole outline
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    names = [layer.getName() for layer in routing]
    if supply_layer not in names:
        raise RuntimeError(f"no routing layer {supply_layer}")
    obstructed = routing[:names.index(supply_layer)]
    spacing = {layer.getName(): layer.getSpacing() for layer in routing}
    min_width = {layer.getName(): layer.getWidth() for layer in routing}
    directions = {layer.getName(): layer.getDirection() for layer in routing}
    cuts = {layer.getName(): [] for layer in obstructed}

    pins = []
    supplies = {}
    for bterm in block.getBTerms():
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = (bterm, boxes)
        elif len(boxes) != 1:
            raise RuntimeError(f"pin {bterm.getName()} has {len(boxes)} shapes")
        else:
            pins.append((bterm, boxes[0]))

    # pin order along each edge, from left to right or from bottom to top
    edges = edges_of(points)
    rows = []
    for bterm, (layer, x0, y0, x1, y1) in pins:
        found = pin_edge(edges, directions.get(layer), (x0, y0, x1, y1))
        if found is None:
            raise RuntimeError(f"pin {bterm.getName()} on {layer} lies on no edge that suits its layer")
        name, orientation, position = found
        along = (x0 + x1) / 2 if orientation == "HORIZONTAL" else (y0 + y1) / 2
        rows.append([bterm.getName(), bterm.getIoType(), name, layer, (x0 + x1) / 2, (y0 + y1) / 2, along])

        # the obstruction opens around the pin by the layer's spacing, and out to the die edge, since pins on the
        # notch edges stand back from it
        if layer in cuts:
            space = spacing[layer]
            x0, y0, x1, y1 = x0 - space, y0 - space, x1 + space, y1 + space
            if orientation == "HORIZONTAL":
                y0, y1 = (y0, max(y1, position)) if position > y0 else (min(y0, position), y1)
            else:
                x0, x1 = (x0, max(x1, position)) if position > x0 else (min(x0, position), x1)
            cuts[layer].append((max(0, x0), max(0, y0), min(width, x1), min(height, y1)))

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[2]), row[6]))
    order = {}
    with open(csv_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for name, direction, edge, layer, x, y, _ in rows:
            order[edge] = order.get(edge, 0) + 1
            writer.writerow([name, direction, edge, layer, f"{x / units:.3f}", f"{y / units:.3f}", order[edge]])
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in order.items()))

    # each obstruction that the flow laid on a reserved track is opened by the track's width and the layer's spacing
    # on each side, and stretches where block metal comes closer stay closed
    reserved = settings["reserved_layer"]
    origin = round(float(settings["reserved_origin"]) * units)
    pitch = round(float(settings["reserved_pitch"]) * units)
    track_width = round(float(settings["reserved_width"]) * units)
    space = spacing[reserved]
    half = track_width // 2 + space
    tracks = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != reserved:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if box.xMax() - box.xMin() != track_width or (centre - origin) % pitch:
            continue
        tracks.setdefault((centre - origin) // pitch, []).append([box.yMin(), box.yMax()])
    if not tracks:
        raise RuntimeError(f"no reserved-track obstructions on {reserved} in {def_path}")

    metal = []
    widest = {}
    for net in block.getNets():
        for layer, x0, y0, x1, y1, _ in net_shapes(net):
            widest[layer] = max(widest.get(layer, 0), min(x1 - x0, y1 - y0))
            if layer == reserved:
                metal.append((x0, y0, x1, y1))
    for bterm, boxes in list(supplies.values()) + [(bterm, [box]) for bterm, box in pins]:
        metal.extend(box[1:] for box in boxes if box[0] == reserved)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            metal.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    closed = {}
    for x0, y0, x1, y1 in metal:
        first = max(0, (x0 - half - origin) // pitch)
        for track in range(first, (x1 + half - origin) // pitch + 1):
            centre = origin + track * pitch
            if x0 < centre + half and x1 > centre - half:
                closed.setdefault(track, []).append([y0 - space, y1 + space])
    opened = 0
    closed_length = 0
    for track, spans in sorted(tracks.items()):
        spans = interval_union(spans)
        kept = interval_subtract(spans, closed.get(track, []))
        closed_length += sum(b - a for a, b in spans) - sum(b - a for a, b in kept)
        centre = origin + track * pitch
        for low, high in kept:
            cuts[reserved].append((centre - half, low, centre + half, high))
            opened += high - low
    # the openings keep only the narrow spacing, which holds while no block shape is wide enough for a larger one
    for layer in obstructed:
        name = layer.getName()
        if layer.getSpacing(widest.get(name, 0)) != spacing[name]:
            raise RuntimeError(f"a {widest[name] / units} um wide shape on {name} needs more than the narrow spacing")
    print(f"reserved tracks: {len(tracks)} tracks, {opened / units:.1f} um open, {closed_length / units:.1f} um kept closed")

    # the abstract
    antennas = antenna_lines(tool_lef)
    top = block.getName()
    lines = [f"# written by scripts/write_abstract.py from {def_path}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;', "", f"MACRO {top}", "  CLASS BLOCK ;", f"  FOREIGN {top} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(width, units)} BY {microns(height, units)} ;"]

    def rect(box):
        return "RECT " + " ".join(microns(value, units) for value in box) + " ;"

    for bterm, (layer, x0, y0, x1, y1) in sorted(pins, key=lambda pin: pin[0].getName()):
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;"]
        lines += [f"    {line}" for line in antennas.get(bterm.getName(), [])]
        lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect((x0, y0, x1, y1))}", "    END",
                  f"  END {bterm.getName()}"]
    for name, (bterm, boxes) in sorted(supplies.items()):
        lines += [f"  PIN {name}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;", "    PORT"]
        for layer in sorted({box[0] for box in boxes}, key=names.index):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {rect(box[1:])}" for box in sorted(boxes, key=lambda box: (box[2], box[1])) if box[0] == layer]
        lines += ["    END", f"  END {name}"]

    lines.append("  OBS")
    counts = []
    for layer in obstructed:
        name = layer.getName()
        rects = region_rects(points, cuts[name])
        counts.append(f"{name} {len(rects)}")
        # the chip's router then keeps the narrow spacing from the obstruction, as from the block's own metal
        lines.append(f"    LAYER {name} DESIGNRULEWIDTH {microns(min_width[name], units)} ;")
        lines += [f"      {rect(box)}" for box in rects]
    # the outline comes last, because a reader whose technology has no overlap layer drops the rest of the obstruction
    lines += ["    LAYER OVERLAP ;",
              "      POLYGON " + " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points) + " ;"]
    lines += ["  END", f"END {top}", "", "END LIBRARY", ""]
    with open(lef_path, "w") as file:
        file.write("\n".join(lines))
    print("obstruction rectangles: " + ", ".join(counts))


main()
