import heapq
import os
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_common import is_fill, load_layout, split_tcl_list

SETTINGS = os.environ.get("ECO_SETTINGS", os.path.join(ROOT, "eco", "eco1", "settings.tcl"))


def eco_settings(names):
    values = "[list " + " ".join(f"[set {name}]" for name in names) + "]"
    result = subprocess.run(["tclsh"], input=f"source {SETTINGS}\nputs {values}\n", capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip())
    return dict(zip(names, split_tcl_list(result.stdout.strip())))


def pairs(text):
    items = split_tcl_list(text)
    return list(zip(items[0::2], items[1::2]))


class Rows:
    """free sites of the rows: sites under fill only, less the padding that placed cells keep"""

    def __init__(self, block, padded):
        rows = block.getRows()
        site = rows[0].getSite()
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()
        self.rows = {}
        for row in rows:
            box = row.getBBox()
            self.rows[box.yMin()] = (box.xMin(), row.getOrient())
        self.free = {y: [] for y in self.rows}
        self.reserved = {y: set() for y in self.rows}
        self.fill = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            if box.yMin() not in self.rows:
                continue
            first, last = self.sites(box)
            if is_fill(master):
                self.free[box.yMin()].append((first, last))
                self.fill.setdefault(box.yMin(), []).append((first, last, inst.getName()))
            elif master.getName() in padded:
                self.reserved[box.yMin()].update((first - 1, last))
        for y in self.free:
            self.free[y] = merge(self.free[y])
        self.order = sorted(self.rows)

    def sites(self, box):
        origin = self.rows[box.yMin()][0]
        return (box.xMin() - origin) // self.site_width, (box.xMax() - origin) // self.site_width

    def place(self, width, pad, target_x, target_y):
        """nearest start site to the target for a cell of width sites, Manhattan distance of the cell's centre"""
        best = None
        start_row = min(range(len(self.order)), key=lambda index: abs(self.order[index] + self.row_height // 2 - target_y))
        for step in range(len(self.order)):
            candidates = [start_row + step] if step == 0 else [start_row - step, start_row + step]
            row_distances = []
            for index in candidates:
                if not 0 <= index < len(self.order):
                    continue
                y = self.order[index]
                dy = abs(y + self.row_height // 2 - target_y)
                row_distances.append(dy)
                if best is not None and dy >= best[0]:
                    continue
                origin = self.rows[y][0]
                want = round((target_x - origin) / self.site_width - width / 2)
                for low, high in self.free[y]:
                    first, last = low + pad, high - pad - width
                    if last < first:
                        continue
                    start = min(max(want, first), last)
                    for candidate in (start, first, last):
                        if any(site in self.reserved[y] for site in range(candidate - pad, candidate + width + pad)):
                            continue
                        dx = abs(origin + (candidate + width / 2) * self.site_width - target_x)
                        if best is None or dx + dy < best[0]:
                            best = (dx + dy, y, candidate)
            if best is not None and row_distances and min(row_distances) >= best[0]:
                break
        if best is None:
            raise RuntimeError(f"no room for {width} sites near ({target_x}, {target_y})")
        _, y, start = best
        self.take(y, start, width, pad)
        return self.rows[y][0] + start * self.site_width, y, self.rows[y][1]

    def take(self, y, start, width, pad):
        runs = []
        for low, high in self.free[y]:
            if high <= start or start + width <= low:
                runs.append((low, high))
                continue
            if low < start:
                runs.append((low, start))
            if start + width < high:
                runs.append((start + width, high))
        self.free[y] = runs
        if pad:
            self.reserved[y].update((start - 1, start + width))


def odb_box(x, y, master):
    import odb

    return odb.Rect(x, y, x + master.getWidth(), y + master.getHeight())


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def group_centres(points, candidates, radius, bin_size):
    """greedy cover of every bin that holds logic by diamonds of the radius around bins with free sites"""
    occupied = {(int(x // bin_size), int(y // bin_size)) for x, y in points}
    reach = int(radius // bin_size)
    offsets = [(di, dj) for di in range(-reach, reach + 1) for dj in range(-reach, reach + 1) if abs(di) + abs(dj) <= reach]
    cover = {}
    for centre in candidates:
        bins = {(centre[0] + di, centre[1] + dj) for di, dj in offsets} & occupied
        if bins:
            cover[centre] = bins
    uncovered = set(occupied)
    heap = [(-len(bins), centre) for centre, bins in cover.items()]
    heapq.heapify(heap)
    centres = []
    while uncovered and heap:
        gain, centre = heapq.heappop(heap)
        actual = len(cover[centre] & uncovered)
        if heap and actual < -heap[0][0]:
            heapq.heappush(heap, (-actual, centre))
            continue
        centres.append(((centre[0] + 0.5) * bin_size, (centre[1] + 0.5) * bin_size))
        uncovered -= cover[centre]
    if uncovered:
        raise RuntimeError(f"{len(uncovered)} bins with logic out of reach of any free site")
    return centres


def farthest(logic, spares):
    """each logic cell's Manhattan distance to the nearest of the spares, in um"""
    import numpy

    cells = numpy.array(logic)
    best = numpy.full(len(cells), numpy.inf)
    for x, y in spares:
        best = numpy.minimum(best, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
    return best


def main():
    base_def, plan_path = sys.argv[1], sys.argv[2]
    settings = eco_settings(["spare_reach_um", "spare_plan_radius_um", "spare_plan_bin_um", "spare_kinds"])
    design, block, flow = load_layout(base_def)
    units = block.getDbUnitsPerMicron()
    padding_pins = int(flow["padding_min_signal_pins"])
    database = block.getDataBase()

    def master_of(name):
        master = database.findMaster(name)
        if master is None:
            raise RuntimeError(f"no master {name}")
        return master

    def needs_padding(master):
        pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
        return pins >= padding_pins or master.getName() == "sky130_fd_sc_hd__conb_1"

    padded = {master.getName() for library in database.getLibs() for master in library.getMasters()
              if master.getType() == "CORE" and needs_padding(master)}
    rows = Rows(block, padded)
    site = rows.site_width

    # logic cells, whose distance to the nearest spare of each kind the rule bounds
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or master.getType() != "CORE" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        logic.append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units))
    radius = float(settings["spare_plan_radius_um"])
    bin_size = float(settings["spare_plan_bin_um"])
    free_bins = set()
    for inst in block.getInsts():
        if is_fill(inst.getMaster()) and inst.isPlaced():
            box = inst.getBBox()
            free_bins.add((int(box.xMin() / units // bin_size), int(box.yMin() / units // bin_size)))
    centres = group_centres(logic, free_bins, radius, bin_size)
    centres.sort(key=lambda point: (round(point[1] / 50), point[0]))
    print(f"logic cells {len(logic)}, groups {len(centres)} at a radius of {radius:g} um")

    placements = []

    def place(name, master_name, target_x, target_y):
        master = master_of(master_name)
        width = master.getWidth() // site
        x, y, orient = rows.place(width, 1 if master_name in padded else 0, target_x, target_y)
        placements.append((name, master_name, x, y, orient))

    # spare groups, largest cells first so that each group stays compact
    kinds = pairs(settings["spare_kinds"])
    kinds.sort(key=lambda item: -master_of(item[1]).getWidth())
    for group, (centre_x, centre_y) in enumerate(centres):
        for kind, master_name in kinds:
            place(f"spare_{group:03d}_{kind}", master_name, centre_x * units, centre_y * units)

    # a further group at the logic cell farthest from some kind, until every kind is within reach
    reach = float(settings["spare_reach_um"])
    while True:
        worst = None
        for kind, _ in kinds:
            spares = [((x + master_of(master).getWidth() / 2) / units, (y + master_of(master).getHeight() / 2) / units)
                      for name, master, x, y, _ in placements if name.startswith("spare_") and name.endswith("_" + kind)]
            distances = farthest(logic, spares)
            index = int(distances.argmax())
            if distances[index] > reach and (worst is None or distances[index] > worst[0]):
                worst = (distances[index], logic[index])
        if worst is None:
            break
        group = len(centres)
        centres.append(worst[1])
        print(f"group {group:03d} added at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um, {worst[0]:.1f} um from a spare")
        for kind, master_name in kinds:
            place(f"spare_{group:03d}_{kind}", master_name, worst[1][0] * units, worst[1][1] * units)

    spread = max(abs((x + master_of(master).getWidth() / 2) / units - centres[int(name[6:9])][0])
                 + abs((y + master_of(master).getHeight() / 2) / units - centres[int(name[6:9])][1])
                 for name, master, x, y, _ in placements if name.startswith("spare_"))
    print(f"groups {len(centres)}, largest distance of a spare from its group's centre {spread:.1f} um")
    # fill cells under the new cells give way
    removed = []
    for name, master, x, y, _ in placements:
        first, last = rows.sites(odb_box(x, y, master_of(master)))
        removed.extend(fill for low, high, fill in rows.fill[y] if low < last and first < high)
    removed = sorted(set(removed))
    print(f"fill cells removed {len(removed)}")
    with open(plan_path, "w") as plan:
        plan.write("set eco_groups %d\n" % len(centres))
        plan.write("set eco_cells {\n")
        for name, master_name, x, y, orient in placements:
            plan.write(f"    {{{name}}} {master_name} {x} {y} {orient}\n")
        plan.write("}\n")
        plan.write("set eco_fill_removed {\n")
        for name in removed:
            plan.write(f"    {{{name}}}\n")
        plan.write("}\n")
    spare_area = sum(master_of(master).getWidth() * master_of(master).getHeight()
                     for name, master, *_ in placements if name.startswith("spare_")) / units / units
    print(f"cells placed {len(placements)}, spare area {spare_area:.1f} um2")


main()
