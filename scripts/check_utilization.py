import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import core_outline, figure, is_fill, load_layout, main_guard, rects_area, verdict

# the starting utilization may lie this many points from the flow's setting
TOLERANCE_PCT = 1.0


def main():
    stage, def_path = sys.argv[1], sys.argv[2]
    if stage not in ("start", "final"):
        raise ValueError(f"stage {stage} is neither start nor final")
    check = f"utilization_{stage}"
    design, block, settings = load_layout(def_path)
    units = block.getDbUnitsPerMicron()

    core = core_outline(block)
    core_area = rects_area(core) / units**2
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macro_area += area
        elif is_fill(master):
            continue
        elif master.getType() == "CORE_WELLTAP":
            tap_area += area
        else:
            cell_area += area
            cells += 1
    if cells == 0:
        raise RuntimeError("no standard cells")
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    target = 100.0 * float(settings["utilization"])

    figure(f"{check}_core_area_um2", core_area)
    figure(f"{check}_cell_area_um2", cell_area)
    figure(f"{check}_tap_area_um2", tap_area)
    figure(f"{check}_macro_area_um2", macro_area)
    figure(f"{check}_pct", utilization)
    failures = []
    if stage == "start" and abs(utilization - target) > TOLERANCE_PCT:
        failures.append(f"{utilization:.2f}% is not within {TOLERANCE_PCT} points of {target:.1f}%")
    verdict(check, failures)


main_guard("utilization", main)
