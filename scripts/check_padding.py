import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import figure, is_fill, load_layout, main_guard, verdict

CHECK = "padding"
SIGNAL_TYPES = ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG")


def padded(master, least):
    # signal pins as the flow's setup counts them
    if master.getType() != "CORE":
        return False
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in SIGNAL_TYPES) >= least


def main():
    design, block, settings = load_layout(sys.argv[1])
    units = block.getDbUnitsPerMicron()
    least = int(settings["padding_min_signal_pins"])
    rows = block.getRows()
    if not rows:
        raise RuntimeError("no rows")
    site = rows[0].getSite()
    row_height = site.getHeight()
    gap = int(settings["padding_sites"]) * site.getWidth()

    # masters of the installed kit that the flow's setup pads
    kit_masters = [master for library in block.getDataBase().getLibs() for master in library.getMasters()]
    figure("padding_masters", sum(1 for master in kit_masters if padded(master, least)))

    # fill and decap go in after placement and may stand in the padding
    by_row = {}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        for y in range(box.yMin(), box.yMax(), row_height):
            by_row.setdefault(y, []).append((box.xMin(), box.xMax(), inst))
    if unplaced:
        raise RuntimeError(f"{unplaced} cells are not placed")

    masters = {}
    cells = 0
    missing = 0
    sides = 0
    at_row_end = 0
    examples = []
    row_ends = {}
    for row in rows:
        box = row.getBBox()
        row_ends.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for y, members in by_row.items():
        members.sort(key=lambda member: (member[0], member[1]))
        reach = None
        lefts = []
        for x0, x1, inst in members:
            lefts.append(reach)
            reach = x1 if reach is None else max(reach, x1)
        reach = None
        rights = [None] * len(members)
        for index in range(len(members) - 1, -1, -1):
            rights[index] = reach
            x0 = members[index][0]
            reach = x0 if reach is None else min(reach, x0)
        for index, (x0, x1, inst) in enumerate(members):
            master = inst.getMaster()
            if master.getName() not in masters:
                masters[master.getName()] = padded(master, least)
            if not masters[master.getName()] or inst.getBBox().yMin() != y:
                continue
            cells += 1
            short = 0
            if lefts[index] is not None and x0 - lefts[index] < gap:
                short += 1
            if rights[index] is not None and rights[index] - x1 < gap:
                short += 1
            if short:
                missing += 1
                sides += short
                if len(examples) < 10:
                    examples.append(f"{inst.getName()} ({master.getName()}) at ({x0 / units:.2f}, {y / units:.2f}) um")
            if any(x0 - start < gap or end - x1 < gap for start, end in row_ends.get(y, []) if start <= x0 and x1 <= end):
                at_row_end += 1
    if cells == 0:
        raise RuntimeError(f"no placed cell has {least} or more signal pins")

    figure("padding_cells", cells)
    figure("padding_missing", missing)
    figure("padding_missing_sides", sides)
    figure("padding_at_row_end", at_row_end)
    failures = []
    if missing:
        failures.append(f"{missing} of {cells} cells with {least} or more signal pins lack a free site beside them")
        failures.extend(examples)
    verdict(CHECK, failures)


main_guard(CHECK, main)
