import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import cannot_run, figure, main_guard, verdict

CHECK = "outline"
BEGIN = ".. outline begins"
END = ".. outline ends"
TOLERANCE = 0.01


def read_outline(path):
    units = None
    points = None
    first_row = None
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if points is None and line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if first_row is None:
                match = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
                if match:
                    first_row = (int(match.group(1)), int(match.group(2)))
            if line.startswith("COMPONENTS"):
                break
    if units is None or not points:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the components")
    # a rectangle is given by two corners
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    points = [(x / units, y / units) for x, y in counterclockwise(points)]
    if first_row is not None:
        first_row = (first_row[0] / units, first_row[1] / units)
    return points, first_row


def counterclockwise(points):
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    points = points[start:] + points[:start]
    if twice_area(points) < 0:
        points = points[:1] + points[1:][::-1]
    return points


def twice_area(points):
    return sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))


def measure(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0:
        raise ValueError("the die's lower left corner is not at the origin")
    if len(points) != 6:
        raise ValueError(f"the outline has {len(points)} vertices, not the six of an L")
    corners = {(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))}
    missing = corners - set(points)
    if len(missing) != 1:
        raise ValueError("the outline is not an L")
    corner = missing.pop()

    # the notch reaches from the missing corner of the box to the one vertex inside the box
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        raise ValueError("the outline is not an L")
    inner = inner[0]
    side = ("bottom" if corner[1] == min(ys) else "top") + " " + ("left" if corner[0] == min(xs) else "right")
    return {
        "width": max(xs) - min(xs),
        "height": max(ys) - min(ys),
        "area": abs(twice_area(points)) / 2,
        "notch_width": abs(corner[0] - inner[0]),
        "notch_height": abs(corner[1] - inner[1]),
        "notch_side": side,
    }


def outline_block(points, sizes, run):
    lines = [
        BEGIN,
        "",
        f"The outline of the layout of the sign-off run of commit {run} is the L below, in the block's own coordinates "
        "with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices "
        "with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they "
        f"differ from the DEF of the layout that it delivers. The bounding box is {sizes['width']:,.2f} x "
        f"{sizes['height']:,.2f} um, the L covers {sizes['area']:,.0f} um2, and the notch at the "
        f"{sizes['notch_side']} is {sizes['notch_width']:,.2f} x {sizes['notch_height']:,.2f} um.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Vertex",
        "     - x (um)",
        "     - y (um)",
    ]
    for index, (x, y) in enumerate(points, 1):
        lines += [f"   * - {index}", f"     - {x:.2f}", f"     - {y:.2f}"]
    lines += ["", END]
    return lines


def split_document(path):
    with open(path) as file:
        lines = file.read().splitlines()
    begins = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise ValueError(f"{path}: no single pair of '{BEGIN}' and '{END}' lines")
    return lines[:begins[0]], lines[begins[0]:ends[0] + 1], lines[ends[0] + 1:]


def number(text):
    return float(text.replace(",", ""))


def read_block(block):
    rows = []
    for line in block:
        match = re.match(r"\s*\* - (.*)$", line)
        if match:
            rows.append([match.group(1).strip()])
            continue
        match = re.match(r"\s+- (.*)$", line)
        if match and rows:
            rows[-1].append(match.group(1).strip())
    if not rows or rows[0] != ["Vertex", "x (um)", "y (um)"]:
        raise ValueError("no vertex table between the markers")
    points = []
    for index, row in enumerate(rows[1:], 1):
        if len(row) != 3 or row[0] != str(index):
            raise ValueError(f"vertex row {index} reads {row}")
        try:
            points.append((float(row[1]), float(row[2])))
        except ValueError:
            raise ValueError(f"vertex row {index} reads {row}") from None
    if len(points) < 3:
        raise ValueError("fewer than three vertices between the markers")

    text = " ".join(line.strip() for line in block)
    patterns = {
        "bounding box": r"bounding box is ([\d,.]+) x ([\d,.]+) um",
        "area": r"the L covers ([\d,]+) um2",
        "notch": r"notch (?:at the \w+ \w+ )?is ([\d,.]+) x ([\d,.]+) um",
    }
    sizes = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"no {name} in the paragraph between the markers")
        sizes[name] = tuple(number(value) for value in match.groups())
    return points, sizes


def write(arguments):
    try:
        points, first_row = read_outline(arguments.def_file)
        sizes = measure(points)
        before, _, after = split_document(arguments.document)
    except (OSError, ValueError) as error:
        print(f"outline: {error}")
        sys.exit(2)

    lines = before + outline_block(points, sizes, arguments.run) + after
    with open(arguments.document + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(arguments.document + ".new", arguments.document)
    print(f"{arguments.document}: outline of commit {arguments.run} from {arguments.def_file}")
    print(f"bounding box {sizes['width']:.2f} x {sizes['height']:.2f} um, area {sizes['area']:,.0f} um2, "
          f"notch at the {sizes['notch_side']} {sizes['notch_width']:.2f} x {sizes['notch_height']:.2f} um")

    # figures of the placement grids, which the notes give in plain text
    if first_row is not None:
        print(f"first row at ({first_row[0]:.2f}, {first_row[1]:.2f}) um")
    print(f"height in rows {sizes['height'] / arguments.row_height:.3f}")
    # mirrored about the y axis, a track at offset + k pitch lands at width - offset - k pitch
    shift = (sizes["width"] - 2 * arguments.track_offset) % arguments.track_pitch
    shift = min(shift, arguments.track_pitch - shift)
    print(f"mirrored about the y axis, the reserved tracks stand {shift:.2f} um off the grid")


def compare(arguments):
    try:
        points, _ = read_outline(arguments.def_file)
        sizes = measure(points)
        _, block, _ = split_document(arguments.document)
        listed, stated = read_block(block)
    except (OSError, ValueError) as error:
        cannot_run(CHECK, str(error))

    figure("outline_vertices_layout", len(points))
    figure("outline_vertices_document", len(listed))
    failures = []
    for index in range(max(len(points), len(listed))):
        if index >= len(listed):
            failures.append(f"vertex {index + 1} ({points[index][0]:.2f}, {points[index][1]:.2f}) um of the layout "
                            "is missing from the document")
        elif index >= len(points):
            failures.append(f"vertex {index + 1} ({listed[index][0]:.2f}, {listed[index][1]:.2f}) um of the "
                            "document is not in the layout")
        elif any(abs(a - b) > TOLERANCE for a, b in zip(points[index], listed[index])):
            failures.append(f"vertex {index + 1} is ({listed[index][0]:.2f}, {listed[index][1]:.2f}) um in the "
                            f"document and ({points[index][0]:.2f}, {points[index][1]:.2f}) um in the layout")

    layout = {
        "bounding box": (sizes["width"], sizes["height"]),
        "area": (sizes["area"],),
        "notch": (sizes["notch_width"], sizes["notch_height"]),
    }
    for name, values in layout.items():
        # the area is stated to the nearest um2
        tolerance, style, unit = (0.5 + TOLERANCE, ",.0f", "um2") if name == "area" else (TOLERANCE, ",.2f", "um")
        if any(abs(a - b) > tolerance for a, b in zip(values, stated[name])):
            failures.append(f"{name} is {' x '.join(format(value, style) for value in stated[name])} {unit} in the "
                            f"document and {' x '.join(format(value, style) for value in values)} {unit} in the layout")
    verdict(CHECK, failures)


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    writer = modes.add_parser("write", help="write the outline between the markers of the document")
    writer.add_argument("def_file")
    writer.add_argument("document")
    writer.add_argument("--run", required=True, help="commit of the sign-off run whose layout the DEF is")
    writer.add_argument("--track-pitch", type=float, default=4.6, help="pitch of the chip's reserved tracks, um")
    writer.add_argument("--track-offset", type=float, default=0.46, help="first reserved track from the die edge, um")
    writer.add_argument("--row-height", type=float, default=2.72)

    checker = modes.add_parser("compare", help="compare the outline in the document with the DEF")
    checker.add_argument("def_file")
    checker.add_argument("document")

    arguments = parser.parse_args()
    if arguments.mode == "write":
        write(arguments)
    else:
        main_guard(CHECK, lambda: compare(arguments))


main()
