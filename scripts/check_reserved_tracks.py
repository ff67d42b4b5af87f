import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (core_outline, figure, interval_length, interval_subtract, interval_union, load_layout,
                          macro_boxes, main_guard, net_shapes, placed_box, segment_length, spans_at_x, verdict)

CHECK = "reserved_tracks"


def main():
    design, block, settings = load_layout(sys.argv[1])
    units = block.getDbUnitsPerMicron()
    layer = settings["reserved_layer"]
    origin = round(float(settings["reserved_origin"]) * units)
    pitch = round(float(settings["reserved_pitch"]) * units)
    half = round(float(settings["reserved_width"]) * units / 2)
    die = block.getDieArea()
    tracks = range(0, (die.xMax() - origin) // pitch + 1)

    # a macro takes the whole stripe of every track it touches, as the flow's obstructions do
    macros = macro_boxes(block)
    footprints = {}
    for k in tracks:
        centre = origin + k * pitch
        footprints[k] = interval_union([[y0, y1] for _, x0, y0, x1, y1 in macros
                                        if x0 < centre + half and x1 > centre - half])

    def tracks_under(x0, x1):
        low = max(0, (x0 - half - origin) // pitch + 1)
        high = min(len(tracks) - 1, -((origin - x1 - half) // pitch) - 1)
        return range(low, high + 1)

    # block shapes on the reserved layer: wires, vias, straps and pins
    shapes = []
    signal_wire = {}
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for name, x0, y0, x1, y1, kind in net_shapes(net):
            if name == layer:
                shapes.append((x0, y0, x1, y1, kind, supply, net.getName()))
            if kind == "wire" and not supply:
                signal_wire[name] = signal_wire.get(name, 0) + segment_length(x0, y0, x1, y1)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), "pin", False, bterm.getName()))

    outside = {}
    outside_count = 0
    outside_length = 0
    inside_signal = [0, 0]
    inside_supply = [0, 0]
    examples = []
    for x0, y0, x1, y1, kind, supply, owner in shapes:
        for k in tracks_under(x0, x1):
            free = interval_subtract([[y0, y1]], footprints[k])
            length = interval_length(free)
            if length > 0:
                outside.setdefault(k, []).extend(free)
                outside_count += 1
                outside_length += length
                if len(examples) < 10:
                    examples.append(f"{kind} of {owner} at x {(origin + k * pitch) / units:.2f} um, "
                                    f"y {y0 / units:.2f} to {y1 / units:.2f} um")
            else:
                tally = inside_supply if supply else inside_signal
                tally[0] += 1
                tally[1] += y1 - y0

    # the flow's obstructions on reserved stripes
    obstructions = 0
    obstruction_length = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if (centre - origin) % pitch == 0 and box.xMax() - box.xMin() == 2 * half:
            obstructions += 1
            obstruction_length += box.yMax() - box.yMin()

    # used met4 pins of the macros that touch a reserved stripe
    pin_count = 0
    pin_length = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getITermCount() + net.getBTermCount() < 2:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                        continue
                    x0, y0, x1, y1 = placed_box(inst, box)
                    touched = list(tracks_under(x0, x1))
                    if touched:
                        pin_count += 1
                        pin_length += (y1 - y0) * len(touched)

    # reserved track length over the core
    core = core_outline(block)
    core_length = 0
    footprint_length = 0
    free_length = 0
    for k in tracks:
        spans = spans_at_x(core, origin + k * pitch)
        if not spans:
            continue
        core_length += interval_length(spans)
        inside = [[max(a, c), min(b, d)] for a, b in spans for c, d in footprints[k]]
        footprint_length += interval_length(inside)
        free = interval_subtract(interval_subtract(spans, footprints[k]), outside.get(k, []))
        free_length += interval_length(free)
    if core_length == 0:
        raise RuntimeError("no reserved track crosses the core")

    figure("reserved_track_shapes", outside_count)
    figure("reserved_track_wire_um", outside_length / units)
    figure("reserved_track_core_um", core_length / units)
    figure("reserved_track_macro_um", footprint_length / units)
    figure("reserved_track_free_um", free_length / units)
    figure("reserved_track_free_core_pct", 100.0 * free_length / core_length)
    if core_length > footprint_length:
        figure("reserved_track_free_outside_macros_pct", 100.0 * free_length / (core_length - footprint_length))
    figure("reserved_track_sram_pins", pin_count)
    figure("reserved_track_sram_pin_um", pin_length / units)
    figure("reserved_track_sram_access_shapes", inside_signal[0])
    figure("reserved_track_sram_access_um", inside_signal[1] / units)
    figure("reserved_track_macro_supply_shapes", inside_supply[0])
    figure("reserved_track_obstructions", obstructions)
    figure("reserved_track_obstruction_um", obstruction_length / units)
    for tech_layer in block.getTech().getLayers():
        if tech_layer.getType() == "ROUTING":
            figure(f"signal_wire_{tech_layer.getName()}_um", signal_wire.get(tech_layer.getName(), 0) / units)

    failures = []
    if outside_count:
        failures.append(f"{outside_count} block shapes on reserved tracks outside the macros, {outside_length / units:.2f} um")
        failures.extend(examples)
    verdict(CHECK, failures)


main_guard(CHECK, main)
