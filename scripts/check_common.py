import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEEP = []
SRAM_KIT_LEF = "{pdk}/sky130A/libs.ref/sky130_sram_macros/lef/{name}.lef"


def figure(name, value):
    if isinstance(value, float):
        value = f"{value:.3f}"
    print(f"FIGURE {name} {value}", flush=True)


def verdict(check, failures):
    if failures:
        for failure in failures:
            print(f"MISS {check}: {failure}")
        print(f"CHECK {check} FAIL")
        sys.exit(1)
    print(f"CHECK {check} PASS")
    sys.exit(0)


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def cannot_run(check, reason):
    print(f"CHECK {check} FAIL: cannot run ({reason})")
    sys.exit(2)


def tcl_settings(names):
    import subprocess

    values = "[list " + " ".join(f"[set {name}]" for name in names) + "]"
    result = subprocess.run(["tclsh"], input=f"source flow/settings.tcl\nputs {values}\n",
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"flow/settings.tcl: {result.stderr.strip()}")
    items = split_tcl_list(result.stdout.strip())
    if len(items) != len(names):
        raise RuntimeError(f"flow/settings.tcl gave {len(items)} values for {len(names)} names")
    return dict(zip(names, items))


def split_tcl_list(text):
    items = []
    word = ""
    depth = 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def load_layout(def_path):
    from openroad import Design, Tech

    def_path = os.path.abspath(def_path)
    if not os.path.isfile(def_path):
        raise FileNotFoundError(def_path)
    os.chdir(ROOT)
    names = ["tech_lef", "cell_lef", "sram_lef", "sram_master", "slow_lib", "sram_lib", "rc_file",
             "reserved_layer", "reserved_origin", "reserved_pitch", "reserved_width",
             "padding_min_signal_pins", "padding_sites", "utilization", "clock_layers"]
    settings = tcl_settings(names)

    # the run-time macro view when the flow has made it, else the kit's own
    sram_lef = settings["sram_lef"]
    if not os.path.isfile(sram_lef):
        sram_lef = SRAM_KIT_LEF.format(pdk=os.environ["PDK_ROOT"], name=settings["sram_master"])
    tech = Tech()
    for lef in (settings["tech_lef"], settings["cell_lef"], sram_lef):
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    # the database lives as long as its Tech object
    KEEP.extend([tech, design])
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"no design in {def_path}")
    return design, block, settings


def interval_union(intervals):
    merged = []
    for low, high in sorted(intervals):
        if high <= low:
            continue
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def interval_length(intervals):
    return sum(high - low for low, high in interval_union(intervals))


def interval_subtract(base, cuts):
    result = []
    cuts = interval_union(cuts)
    for low, high in interval_union(base):
        start = low
        for cut_low, cut_high in cuts:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                result.append([start, cut_low])
            start = max(start, cut_high)
        if start < high:
            result.append([start, high])
    return result


def polygon_contains(points, x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y):
            crossing = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if crossing > x:
                inside = not inside
    return inside


def outline_spans(points, x):
    # the spans of a rectilinear outline at x, from its horizontal edges
    crossings = sorted(y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                       if y0 == y1 and min(x0, x1) <= x < max(x0, x1))
    return [[crossings[i], crossings[i + 1]] for i in range(0, len(crossings) - 1, 2)]


def box_in_polygon(points, box):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for x, _ in points if x0 < x < x1})
    ys = sorted({y0, y1} | {y for _, y in points if y0 < y < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not polygon_contains(points, (left + right) / 2, (bottom + top) / 2):
                return False
    return True


def core_outline(block):
    # a DEF carries no core area, and the database rebuilds it from the rows, which are cut around the macros,
    # so the core is taken as the die outline shrunk by the margins that the rows keep from the die's outer edges
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    rows = [row.getBBox() for row in block.getRows()]
    if not rows or len(points) < 4:
        raise RuntimeError("no rows or no die outline")
    die_xs = [x for x, _ in points]
    die_ys = [y for _, y in points]
    left = min(row.xMin() for row in rows) - min(die_xs)
    right = max(die_xs) - max(row.xMax() for row in rows)
    bottom = min(row.yMin() for row in rows) - min(die_ys)
    top = max(die_ys) - max(row.yMax() for row in rows)

    xs = sorted({x + left for x in die_xs} | {x - right for x in die_xs})
    ys = sorted({y + bottom for y in die_ys} | {y - top for y in die_ys})
    rects = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            if box_in_polygon(points, (x - left, y - bottom, x + right, y + top)):
                rects.append((x0, y0, x1, y1))
    if not rects:
        raise RuntimeError("empty core")

    # every row must stand inside the derived core, give or take the site rounding at the row ends
    site = block.getRows()[0].getSite().getWidth()
    for row in rows:
        if not rect_inside_rects((row.xMin() + site, row.yMin(), row.xMax() - site, row.yMax()), rects):
            raise RuntimeError(f"row at ({row.xMin()}, {row.yMin()}) lies outside the derived core")
    return rects


def rect_inside_rects(box, rects):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for rect in rects for y in (rect[1], rect[3]) if y0 < y < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def rects_area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def spans_at_x(rects, x):
    return interval_union([[y0, y1] for x0, y0, x1, y1 in rects if x0 <= x < x1])


def macro_boxes(block):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def is_fill(master):
    name = master.getName()
    return master.isFiller() or "__fill_" in name or "__decap_" in name or "decapkapwr" in name


def main_guard(check, function):
    try:
        function()
    except SystemExit:
        raise
    except Exception as error:
        cannot_run(check, f"{type(error).__name__}: {error}")


def via_boxes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def wire_items(net):
    # the net's routed wire: wires as (layer, box), and each via as the list of its metal boxes, which it joins
    import odb

    wires = []
    vias = []
    wire = net.getWire()
    if wire is None:
        return wires, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.append(list(via_boxes(via, shape.getViaXY())))
            else:
                wires.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return wires, vias


def net_shapes(net):
    wires, vias = wire_items(net)
    for layer, box in wires:
        yield (layer,) + box + ("wire",)
    for via in vias:
        for box in via:
            yield box + ("via",)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for via_box in via_boxes(via, box.getViaXY()):
                    yield via_box + ("via",)
            else:
                yield (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "strap")


def tcl_runner(design):
    # a Tcl command in the design's session; an error becomes an exception
    def tcl(command):
        answer = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ list error $message }} else {{ list ok $message }}")
        if answer.startswith("error"):
            raise RuntimeError(f"{command}: {answer[6:]}")
        return answer[3:]
    return tcl


def segment_length(x0, y0, x1, y1):
    # the ends of a segment extend by half its width
    return max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)


ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def placed_box(inst, box):
    turn = ORIENTATIONS[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    corners = [turn(box.xMin(), box.yMin()), turn(box.xMax(), box.yMax())]
    xs = [x + origin_x for x, _ in corners]
    ys = [y + origin_y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def clock_ports():
    import json

    with open(os.path.join(ROOT, "design.json")) as file:
        return [clock["port"] for clock in json.load(file)["clocks"]]


def signal_mterms(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def clock_network(block, port):
    # nets through buffers, inverters and clock gates; a net that drives any other pin is a leaf net
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no clock port {port}")
    nets = {}
    sinks = []
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        leaf = False
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            outputs = signal_mterms(master, "OUTPUT")
            inputs = signal_mterms(master, "INPUT")
            names = {mterm.getName() for mterm in master.getMTerms()}
            gate = {"CLK", "GCLK"} <= names and not master.isBlock()
            if gate and iterm.getMTerm().getName() == "CLK":
                onward = iterm.getInst().findITerm("GCLK").getNet()
            elif len(inputs) == 1 and len(outputs) == 1 and not master.isBlock():
                onward = iterm.getInst().findITerm(outputs[0].getName()).getNet()
            else:
                sinks.append(iterm)
                leaf = True
                continue
            if onward is not None:
                pending.append(onward)
        nets[net.getName()] = leaf
    return nets, sinks
