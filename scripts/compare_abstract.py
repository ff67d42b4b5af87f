import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import figure, interval_subtract, interval_union, main_guard, tcl_settings, verdict

CHECK = "abstract_equal"
ROUTED = ["met1", "met2", "met3", "met4"]
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5", "OVERLAP"]
SUPPLY_USES = ("POWER", "GROUND")
HEADER_WORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
SHOWN = 4
LISTED = 20

# coordinates are held as integers of 0.1 nm, so that the geometry compares exactly
SCALE = 10000


def units(word):
    sign = -1 if word.startswith("-") else 1
    whole, _, fraction = word.lstrip("+-").partition(".")
    if len(fraction) > 4 or not (whole + fraction).isdigit():
        raise ValueError(f"not a coordinate: {word}")
    return sign * int((whole or "0") + fraction.ljust(4, "0"))


def microns(value):
    text = f"{value / SCALE:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def normal(words):
    # numbers compare by value, so that 0 and 0.0 are the same
    result = []
    for word in words:
        try:
            result.append(units(word))
        except ValueError:
            result.append(word)
    return tuple(result)


def lef_tokens(path):
    with open(path) as file:
        text = file.read()
    if not text.strip():
        raise RuntimeError(f"{path} is empty")
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def statement(tokens, index):
    try:
        end = tokens.index(";", index)
    except ValueError:
        raise RuntimeError(f"the file ends inside the statement {' '.join(tokens[index:index + 6])}") from None
    return tokens[index:end], end + 1


def block_end(tokens, index, name):
    for end in range(index, len(tokens) - 1):
        if tokens[end] == "END" and tokens[end + 1] == name:
            return end + 2
    raise RuntimeError(f"no END {name}")


def read_lef(path):
    tokens = lef_tokens(path)
    macros = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro, index = read_macro(tokens, index + 1)
            macros.append(macro)
        elif word == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = block_end(tokens, index + 1, word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            index = block_end(tokens, index + 2, tokens[index + 1])
        elif word in HEADER_WORDS:
            index = statement(tokens, index)[1]
        else:
            raise RuntimeError(f"{word} outside a MACRO")
    if len(macros) != 1:
        raise RuntimeError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def read_macro(tokens, index):
    name = tokens[index]
    macro = {"name": name, "statements": [], "pins": {}, "obs": [], "obs_options": {}, "has_obs": False}
    index += 1
    while True:
        word = tokens[index]
        if word == "END":
            if tokens[index + 1] != name:
                raise RuntimeError(f"END {tokens[index + 1]} inside macro {name}")
            return macro, index + 2
        if word == "PIN":
            pin_name = tokens[index + 1]
            if pin_name in macro["pins"]:
                raise RuntimeError(f"pin {pin_name} is given twice")
            macro["pins"][pin_name], index = read_pin(tokens, index + 2, pin_name)
        elif word == "OBS":
            shapes, options, index = read_shapes(tokens, index + 1)
            macro["obs"] += shapes
            for layer, values in options.items():
                macro["obs_options"].setdefault(layer, set()).update(values)
            macro["has_obs"] = True
        elif word == "DENSITY":
            index = tokens.index("END", index) + 1
        else:
            words, index = statement(tokens, index)
            macro["statements"].append(normal(words))


def read_pin(tokens, index, name):
    pin = {"statements": [], "ports": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] in ("END", "PIN", "OBS", "MACRO"):
            raise RuntimeError(f"{tokens[index]} {tokens[index + 1]} inside pin {name}")
        if tokens[index] == "PORT":
            shapes, options, index = read_shapes(tokens, index + 1)
            pin["ports"].append((tuple(sorted(options.get("CLASS", ()))), tuple(sorted(shapes))))
            continue
        words, index = statement(tokens, index)
        # antenna data follows the routing and may change
        if not words[0].startswith("ANTENNA"):
            pin["statements"].append(normal(words))
    pin["statements"].sort(key=repr)
    pin["ports"].sort()
    pin["use"] = next((words[1] for words in pin["statements"] if words[0] == "USE"), "SIGNAL")
    return pin, index + 2


def read_shapes(tokens, index):
    # the shapes of a PORT or OBS up to its END, each as (layer, kind, coordinates)
    shapes = []
    options = {}
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            options.setdefault(layer, set()).add(normal(words[2:]))
        elif keyword == "CLASS":
            options.setdefault("CLASS", set()).add(words[1])
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise RuntimeError(f"{keyword} before any LAYER")
            numbers = words[1:]
            key = layer
            if numbers[0] == "MASK":
                key = f"{layer} MASK {numbers[1]}"
                numbers = numbers[2:]
            values = [units(word) for word in numbers]
            if keyword == "RECT":
                if len(values) != 4:
                    raise RuntimeError(f"RECT with {len(values)} numbers")
                x0, y0, x1, y1 = values
                shapes.append((key, keyword, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                shapes.append((key, keyword, polygon_key(values)))
        else:
            # paths, vias and arrays would need their own geometry, and a skipped shape must never compare equal
            raise RuntimeError(f"{keyword} in a PORT or OBS is not read")
    return shapes, options, index + 1


def polygon_key(values):
    points = list(zip(values[0::2], values[1::2]))
    if len(values) % 2 or len(points) < 3:
        raise RuntimeError(f"POLYGON with {len(values)} numbers")
    if points[0] == points[-1]:
        points = points[:-1]
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if twice_area < 0:
        points = points[::-1]
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def polygon_rects(points):
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise RuntimeError(f"POLYGON edge ({microns(x0)}, {microns(y0)}) to ({microns(x1)}, {microns(y1)}) "
                               "is not rectilinear")
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        crossings = sorted(y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                           if y0 == y1 and min(x0, x1) <= left < max(x0, x1))
        rects += [(left, crossings[i], right, crossings[i + 1]) for i in range(0, len(crossings) - 1, 2)]
    return rects


def shape_rects(shapes):
    rects = {}
    for layer, kind, coordinates in shapes:
        rects.setdefault(layer, []).extend([coordinates] if kind == "RECT" else polygon_rects(list(coordinates)))
    return rects


def strips(rects):
    # the union as vertical strips, each with its merged y spans, and equal neighbours joined
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    starts = sorted(rects)
    active = []
    following = 0
    result = []
    for left, right in zip(xs, xs[1:]):
        while following < len(starts) and starts[following][0] <= left:
            active.append(starts[following])
            following += 1
        active = [rect for rect in active if rect[2] > left]
        spans = tuple(tuple(span) for span in interval_union([[rect[1], rect[3]] for rect in active]))
        if result and result[-1][1] == left and result[-1][2] == spans:
            result[-1] = (result[-1][0], right, spans)
        elif spans:
            result.append((left, right, spans))
    return result


def spans_at(layer_strips, x):
    for left, right, spans in layer_strips:
        if left <= x < right:
            return [list(span) for span in spans]
    return []


def difference(first, second):
    # the part of the first union outside the second, as strips
    xs = sorted({x for strip in first + second for x in strip[:2]})
    result = []
    index_first = 0
    index_second = 0
    for left, right in zip(xs, xs[1:]):
        while index_first < len(first) and first[index_first][1] <= left:
            index_first += 1
        while index_second < len(second) and second[index_second][1] <= left:
            index_second += 1
        if index_first == len(first) or first[index_first][0] > left:
            continue
        cuts = []
        if index_second < len(second) and second[index_second][0] <= left:
            cuts = [list(span) for span in second[index_second][2]]
        spans = tuple(tuple(span) for span in interval_subtract([list(span) for span in first[index_first][2]], cuts))
        if result and result[-1][1] == left and result[-1][2] == spans:
            result[-1] = (result[-1][0], right, spans)
        elif spans:
            result.append((left, right, spans))
    return result


def strips_area(layer_strips):
    return sum((right - left) * (high - low) for left, right, spans in layer_strips for low, high in spans) / SCALE ** 2


def strip_boxes(layer_strips, count):
    boxes = []
    for left, right, spans in layer_strips:
        for low, high in spans:
            if len(boxes) == count:
                return boxes
            boxes.append(f"({microns(left)} {microns(low)} {microns(right)} {microns(high)})")
    return boxes


def shape_text(shape):
    layer, kind, coordinates = shape
    numbers = [value for point in coordinates for value in point] if kind == "POLYGON" else coordinates
    return f"{layer} {kind} " + " ".join(microns(value) for value in numbers)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def statement_text(words):
    return " ".join(microns(word) if isinstance(word, int) else word for word in words)


def layer_rank(layer):
    base = layer.split()[0]
    return (LAYER_ORDER.index(base) if base in LAYER_ORDER else len(LAYER_ORDER), layer)


def structure_failures(macro, role):
    failures = []
    if not any(words[0] == "SIZE" for words in macro["statements"]):
        failures.append(f"the {role} has no SIZE")
    if not macro["pins"]:
        failures.append(f"the {role} has no PIN")
    if not macro["has_obs"]:
        failures.append(f"the {role} has no OBS")
    layers = {layer for layer, _, _ in macro["obs"]}
    for layer in ROUTED:
        if layer not in layers:
            failures.append(f"the {role} has no obstruction on {layer}")
    return failures


def compare_statements(reference, candidate, where):
    failures = []
    keywords = sorted({words[0] for words in reference + candidate})
    for keyword in keywords:
        first = sorted((words for words in reference if words[0] == keyword), key=repr)
        second = sorted((words for words in candidate if words[0] == keyword), key=repr)
        if first != second:
            first_text = "; ".join(statement_text(words) for words in first) or "nothing"
            second_text = "; ".join(statement_text(words) for words in second) or "nothing"
            failures.append(f"{where} {keyword}: {first_text} in the reference, {second_text} in the candidate")
    return failures


def compare_pin(name, first, second):
    failures = compare_statements(first["statements"], second["statements"], f"pin {name}")
    if first["ports"] == second["ports"]:
        return failures
    first_shapes = sorted(shape for _, shapes in first["ports"] for shape in shapes)
    second_shapes = sorted(shape for _, shapes in second["ports"] for shape in shapes)
    if first_shapes == second_shapes:
        failures.append(f"pin {name}: the same shapes, grouped in other PORTs or with another PORT CLASS")
        return failures
    first_set = set(first_shapes)
    second_set = set(second_shapes)
    only_first = [shape for shape in first_shapes if shape not in second_set]
    only_second = [shape for shape in second_shapes if shape not in first_set]
    if not only_first and not only_second:
        failures.append(f"pin {name}: a shape is given a different number of times")
    for shapes, role in ((only_first, "reference"), (only_second, "candidate")):
        if shapes:
            failures.append(f"pin {name} has {plural(len(shapes), 'shape')} only in the {role}: "
                            + ", ".join(shape_text(shape) for shape in shapes[:SHOWN]))
    return failures


def compare(reference_path, candidate_path):
    reference = read_lef(reference_path)
    candidate = read_lef(candidate_path)
    failures = structure_failures(reference, "reference") + structure_failures(candidate, "candidate")

    # macro statements
    if reference["name"] != candidate["name"]:
        failures.append(f"macro {reference['name']} in the reference, {candidate['name']} in the candidate")
    failures += compare_statements(reference["statements"], candidate["statements"], "macro")

    # pins
    figure("abstract_reference_pins", len(reference["pins"]))
    figure("abstract_candidate_pins", len(candidate["pins"]))
    pin_failures = []
    for name in reference["pins"]:
        if name not in candidate["pins"]:
            pin_failures.append(f"pin {name} is missing from the candidate")
    for name in candidate["pins"]:
        if name not in reference["pins"]:
            pin_failures.append(f"pin {name} is only in the candidate")
        else:
            pin_failures += compare_pin(name, reference["pins"][name], candidate["pins"][name])
    if len(pin_failures) > LISTED:
        pin_failures[LISTED:] = [f"and {len(pin_failures) - LISTED} more pin differences"]
    failures += pin_failures

    # supply shapes
    for role, macro in (("reference", reference), ("candidate", candidate)):
        supplies = [shape for pin in macro["pins"].values() if pin["use"] in SUPPLY_USES
                    for _, shapes in pin["ports"] for shape in shapes]
        figure(f"abstract_{role}_supply_shapes", len(supplies))
        figure(f"abstract_{role}_met5_supply_shapes", sum(1 for shape in supplies if shape[0] == "met5"))
        if not supplies:
            failures.append(f"the {role} has no supply pin shape")

    # obstructions as geometry, per layer
    reference_rects = shape_rects(reference["obs"])
    candidate_rects = shape_rects(candidate["obs"])
    for layer in sorted(set(reference_rects) | set(candidate_rects), key=layer_rank):
        label = layer.replace(" ", "_")
        first = strips(reference_rects.get(layer, []))
        second = strips(candidate_rects.get(layer, []))
        only_first = difference(first, second)
        only_second = difference(second, first)
        figure(f"abstract_reference_{label}_obs_rects", sum(1 for shape in reference["obs"] if shape[0] == layer))
        figure(f"abstract_candidate_{label}_obs_rects", sum(1 for shape in candidate["obs"] if shape[0] == layer))
        figure(f"abstract_reference_{label}_obs_um2", strips_area(first))
        figure(f"abstract_candidate_{label}_obs_um2", strips_area(second))
        figure(f"abstract_{label}_obs_diff_um2", strips_area(only_first) + strips_area(only_second))
        if layer not in reference_rects or layer not in candidate_rects:
            role = "reference" if layer in reference_rects else "candidate"
            failures.append(f"obstruction on {layer} only in the {role}")
            continue
        parts = [f"{strips_area(only):.3f} um2 only in the {role} at " + " ".join(strip_boxes(only, SHOWN))
                 for only, role in ((only_first, "reference"), (only_second, "candidate")) if only]
        if parts:
            failures.append(f"obstruction on {layer} differs, " + ", ".join(parts))
        base = layer.split()[0]
        first_options = sorted(statement_text(("LAYER", base) + words) for words in reference["obs_options"][base])
        second_options = sorted(statement_text(("LAYER", base) + words) for words in candidate["obs_options"][base])
        if first_options != second_options:
            failures.append(f"obstruction {' and '.join(first_options)} in the reference, "
                            f"{' and '.join(second_options)} in the candidate")
    verdict(CHECK, failures)


def outline_points(macro):
    outlines = [shape for shape in macro["obs"] if shape[0] == "OVERLAP"]
    if len(outlines) > 1:
        raise RuntimeError(f"{len(outlines)} shapes on OVERLAP")
    if outlines and outlines[0][1] == "POLYGON":
        return list(outlines[0][2])
    if outlines:
        x0, y0, x1, y1 = outlines[0][2]
    else:
        sizes = [words for words in macro["statements"] if words[0] == "SIZE"]
        if len(sizes) != 1:
            raise RuntimeError("no outline and no SIZE")
        x0, y0, x1, y1 = 0, 0, sizes[0][1], sizes[0][3]
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def tech_pitches():
    pitches = {}
    layer = None
    with open(tcl_settings(["tech_lef"])["tech_lef"]) as file:
        for words in (line.split("#")[0].split() for line in file):
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["PITCH"]:
                pitches[layer] = units(words[1])
    return pitches


def edge_of(points, box):
    # the outline edge that the pin stands at, nearest first, among those that span it
    x0, y0, x1, y1 = box
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    best = None
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            distance = max(ay - y1, y0 - ay, 0)
            name = {min(ys): "bottom", max(ys): "top"}.get(ay, "notch")
            found = (distance, "x", name, (min(ax, bx), max(ax, bx)))
        elif ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            distance = max(ax - x1, x0 - ax, 0)
            name = {min(xs): "left", max(xs): "right"}.get(ax, "notch")
            found = (distance, "y", name, (min(ay, by), max(ay, by)))
        else:
            continue
        if best is None or found[0] < best[0]:
            best = found
    if best is None:
        raise RuntimeError(f"no outline edge spans the box {[microns(value) for value in box]}")
    return best[1:]


def shifted(box, axis, step):
    x0, y0, x1, y1 = box
    return (x0 + step, y0, x1 + step, y1) if axis == "x" else (x0, y0 + step, x1, y1 + step)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_lines(path):
    with open(path) as file:
        return file.readlines()


def write_lines(path, lines):
    with open(path, "w") as file:
        file.writelines(lines)


def case_pin_moved(in_path, out_path):
    macro = read_lef(in_path)
    pitches = tech_pitches()
    points = outline_points(macro)

    # the first signal pin on met3, else on met2, made of rectangles on that layer only
    chosen = None
    for layer in ("met3", "met2"):
        for name, pin in macro["pins"].items():
            shapes = [shape for _, port in pin["ports"] for shape in port]
            if pin["use"] not in SUPPLY_USES and shapes and all(shape[:2] == (layer, "RECT") for shape in shapes):
                chosen = (name, layer, [shape[2] for shape in shapes])
                break
        if chosen:
            break
    if chosen is None:
        raise RuntimeError("no signal pin made of met3 or met2 rectangles")
    name, layer, boxes = chosen
    if layer not in pitches:
        raise RuntimeError(f"no PITCH for {layer} in the technology LEF")

    # one track along the edge, backwards where forwards leaves the edge or meets another pin
    bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    axis, edge, (low, high) = edge_of(points, bound)
    others = [shape[2] for other, pin in macro["pins"].items() if other != name
              for _, port in pin["ports"] for shape in port if shape[0] == layer and shape[1] == "RECT"]
    step = None
    for trial in (pitches[layer], -pitches[layer]):
        moved = shifted(bound, axis, trial)
        start, end = (moved[0], moved[2]) if axis == "x" else (moved[1], moved[3])
        if low <= start and end <= high and not any(overlaps(moved, other) for other in others):
            step = trial
            break
    if step is None:
        raise RuntimeError(f"pin {name} has no free track either side")

    lines = read_lines(in_path)
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        words = line.split("#")[0].split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == ["RECT"]:
            match = re.fullmatch(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if match is None:
                raise RuntimeError(f"line {number + 1} of {in_path} is not a plain RECT: {line.strip()}")
            box = shifted(tuple(units(word) for word in match.groups()[1:]), axis, step)
            lines[number] = f"{match.group(1)}RECT " + " ".join(microns(value) for value in box) + " ;\n"
            changed += 1
    if changed != len(boxes):
        raise RuntimeError(f"{changed} RECT lines of pin {name} found, {len(boxes)} expected")
    write_lines(out_path, lines)

    written = read_lef(out_path)["pins"][name]
    expected = sorted((layer, "RECT", shifted(box, axis, step)) for box in boxes)
    if sorted(shape for _, port in written["ports"] for shape in port) != expected:
        raise RuntimeError(f"pin {name} in {out_path} is not moved as planned")
    print(f"case pin_moved: pin {name} on {layer} at the {edge} edge moved by {microns(step)} um in {axis}, "
          f"{plural(changed, 'rectangle')}")


def case_opening_closed(in_path, out_path):
    macro = read_lef(in_path)
    settings = tcl_settings(["reserved_layer", "reserved_origin", "reserved_pitch"])
    layer = settings["reserved_layer"]
    origin = units(settings["reserved_origin"])
    pitch = units(settings["reserved_pitch"])
    points = outline_points(macro)
    outline = strips(polygon_rects(points))
    rects = shape_rects(macro["obs"]).get(layer, [])
    if not rects:
        raise RuntimeError(f"no obstruction on {layer}")
    union = strips(rects)

    # the first stretch of a reserved track that no obstruction covers
    found = None
    centre = min(x for x, _ in points) + origin
    while found is None and centre < max(x for x, _ in points):
        gaps = interval_subtract(spans_at(outline, centre), spans_at(union, centre))
        if gaps:
            found = (centre, gaps[0])
        centre += pitch
    if found is None:
        raise RuntimeError(f"no opening on a reserved {layer} track")
    centre, (bottom, top) = found
    top = min(top, bottom + 10 * SCALE)

    # the slot reaches out to the nearest obstruction edges on either side of the track
    beside = [rect for rect in rects if rect[1] < top and bottom < rect[3]]
    left = max([rect[2] for rect in beside if rect[2] <= centre] + [min(x for x, _ in points)])
    right = min([rect[0] for rect in beside if rect[0] >= centre] + [max(x for x, _ in points)])
    closing = (left, bottom, right, top)

    lines = read_lines(in_path)
    in_obs = False
    insert_at = None
    for number, line in enumerate(lines):
        words = line.split("#")[0].split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:2] == ["LAYER", layer]:
            insert_at = number + 1
            break
    if insert_at is None:
        raise RuntimeError(f"no OBS LAYER {layer} line in {in_path}")
    following = lines[insert_at] if insert_at < len(lines) else ""
    indent = following[:len(following) - len(following.lstrip())] if following.strip().startswith("RECT") else "      "
    lines.insert(insert_at, f"{indent}RECT " + " ".join(microns(value) for value in closing) + " ;\n")
    write_lines(out_path, lines)

    written = strips(shape_rects(read_lef(out_path)["obs"]).get(layer, []))
    added = strips_area(difference(written, union))
    if added <= 0:
        raise RuntimeError(f"the closing rectangle adds no area on {layer}")
    print(f"case opening_closed: {layer} opening of the reserved track at x = {microns(centre)} um, "
          f"{microns(left)} to {microns(right)}, closed from y = {microns(bottom)} to {microns(top)} um "
          f"({added:.3f} um2)")


CASES = {"pin_moved": case_pin_moved, "opening_closed": case_opening_closed}


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "compare":
        compare(arguments[1], arguments[2])
    elif len(arguments) == 4 and arguments[0] == "case" and arguments[1] in CASES:
        CASES[arguments[1]](arguments[2], arguments[3])
    else:
        raise RuntimeError("usage: compare_abstract.py compare REFERENCE.lef CANDIDATE.lef | "
                           "case pin_moved|opening_closed IN.lef OUT.lef")


main_guard(CHECK, main)
