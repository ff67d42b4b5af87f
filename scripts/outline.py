import argparse
import re
import sys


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
    if units is None or not points or first_row is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW before the components")
    # a rectangle is given by two corners
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, points, first_row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--track-pitch", type=float, default=4.6, help="pitch of the chip's reserved tracks, um")
    parser.add_argument("--track-offset", type=float, default=0.46, help="first reserved track from the die edge, um")
    parser.add_argument("--row-height", type=float, default=2.72)
    arguments = parser.parse_args()
    try:
        units, points, first_row = read_outline(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"outline: {error}")
        sys.exit(1)

    # vertices counterclockwise from the lowest, leftmost one
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    points = points[start:] + points[:start]
    area2 = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area2 < 0:
        points = points[:1] + points[1:][::-1]

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Vertex")
    print("     - x (um)")
    print("     - y (um)")
    for index, (x, y) in enumerate(points, 1):
        print(f"   * - {index}")
        print(f"     - {x / units:.2f}")
        print(f"     - {y / units:.2f}")
    print()

    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width = (max(xs) - min(xs)) / units
    height = (max(ys) - min(ys)) / units
    print(f"bounding box {width:.2f} x {height:.2f} um, area {abs(area2) / 2 / units**2:,.0f} um2")
    print(f"first row at ({first_row[0] / units:.2f}, {first_row[1] / units:.2f}) um")
    print(f"height in rows {height / arguments.row_height:.3f}")
    # mirrored about the y axis, a track at offset + k pitch lands at width - offset - k pitch
    shift = (width - 2 * arguments.track_offset) % arguments.track_pitch
    shift = min(shift, arguments.track_pitch - shift)
    print(f"mirrored about the y axis, the reserved tracks stand {shift:.2f} um off the grid")


main()
