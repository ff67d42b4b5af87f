import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy
from check_common import ROOT, figure, is_fill, load_layout, main_guard, verdict

CHECK = "spares"
ECO_SETTINGS = "eco/eco1/settings.tcl"
KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "mux2", "a21oi", "o21ai",
         "sdfxtp", "sdfrtp", "sdlclkp", "conb")
TIE = "conb"
SIGNAL_TYPES = ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG")
SPARE_NAME = re.compile(r"spare_(\d{3})_")
LIBRARY_PREFIX = "sky130_fd_sc_hd__"


def function(master):
    name = master.getName()
    if name.startswith(LIBRARY_PREFIX):
        name = name[len(LIBRARY_PREFIX):]
    return re.sub(r"_\d+$", "", name)


def reach_limit():
    if not os.path.isfile(os.path.join(ROOT, ECO_SETTINGS)):
        raise FileNotFoundError(ECO_SETTINGS)
    # tclsh reading a script from its input still exits 0 after an error, so the error is caught and passed on
    script = f"if {{[catch {{source {ECO_SETTINGS}; puts [set spare_reach_um]}} message]}} {{puts stderr $message; exit 1}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"{ECO_SETTINGS}: {result.stderr.strip()}")
    return float(result.stdout.strip())


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() in SIGNAL_TYPES]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def drivers(net):
    found = [pin_name(iterm) for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
    found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def tie_driven(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return (len(outputs) == 1 and not ports and function(outputs[0].getInst().getMaster()) == TIE
            and outputs[0].getMTerm().getName() in ("HI", "LO"))


def read_used(path):
    with open(path, newline="") as file:
        lines = [line.strip() for line in file.read().lstrip("\ufeff").splitlines()]
    if not lines or lines[0] != "instance,kind,became":
        raise ValueError(f"{path}: header is not instance,kind,became")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 3 or not all(fields):
            raise ValueError(f"{path} line {number}: not three fields")
        name, kind, became = fields
        if name in used:
            raise ValueError(f"{path} line {number}: {name} listed twice")
        used[name] = (kind, became)
    return used


def nearest_farthest(logic, spares):
    # nearest spare of every logic cell in blocks of rows, so memory stays bounded
    nearest = numpy.empty(len(logic))
    step = max(1, 4_000_000 // len(spares))
    for start in range(0, len(logic), step):
        part = logic[start:start + step]
        distance = (numpy.abs(part[:, 0:1] - spares[:, 0]) + numpy.abs(part[:, 1:2] - spares[:, 1]))
        nearest[start:start + step] = distance.min(axis=1)
    return nearest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--used", help="CSV of the spares that an ECO has put to use")
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else {}
    design, block, settings = load_layout(arguments.layout)
    limit = reach_limit()
    units = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if not rows:
        raise RuntimeError("no rows")
    site = rows[0].getSite()
    row_height = site.getHeight()
    gap = int(settings["padding_sites"]) * site.getWidth()
    least = int(settings["padding_min_signal_pins"])

    # instances by class
    classes = {}
    logic_names = []
    logic_centres = []
    logic_area = 0
    spares = []
    by_row = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        master_name = master.getName()
        if master_name not in classes:
            if master.isBlock() or is_fill(master):
                classes[master_name] = "skip"
            elif master.getType() == "CORE":
                classes[master_name] = "cell"
            else:
                classes[master_name] = "other"
        role = classes[master_name]
        if role == "skip":
            continue
        box = inst.getBBox()
        name = inst.getName()
        if inst.isPlaced():
            for y in range(box.yMin(), box.yMax(), row_height):
                by_row.setdefault(y, []).append((box.xMin(), box.xMax(), inst))
        if name.startswith("spare_"):
            spares.append(inst)
            continue
        # taps and antenna diodes take sites but are no logic
        if role != "cell":
            continue
        logic_area += box.getDX() * box.getDY()
        if inst.isPlaced():
            logic_names.append(name)
            logic_centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    failures = []

    # spares put to use, which count as logic
    spare_by_name = {inst.getName(): inst for inst in spares}
    for name, (kind, became) in used.items():
        inst = spare_by_name.get(name)
        if inst is None:
            failures.append(f"{name}: listed as used, but no such spare in the layout")
            continue
        master = inst.getMaster()
        if kind not in (function(master), master.getName(), SPARE_NAME.sub("", name)):
            failures.append(f"{name}: listed as {kind}, but is a {master.getName()}")
        if inst.isPlaced():
            box = inst.getBBox()
            logic_names.append(name)
            logic_centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not logic_centres:
        raise RuntimeError("no placed logic cell")
    logic = numpy.array(logic_centres, dtype=float) / units

    # spares by kind and group
    by_kind = {kind: [] for kind in KINDS}
    groups = {}
    spare_area = 0
    for inst in spares:
        name = inst.getName()
        kind = function(inst.getMaster())
        box = inst.getBBox()
        spare_area += box.getDX() * box.getDY()
        match = SPARE_NAME.match(name)
        if match is None:
            failures.append(f"{name}: name carries no three-digit group number")
        else:
            groups.setdefault(match.group(1), set()).add(kind)
        if not inst.isPlaced():
            failures.append(f"{name}: not placed")
            continue
        if name in used:
            continue
        by_kind.setdefault(kind, []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))

    # reach of every kind from the unused spares
    placed_by_kind = {}
    for inst in spares:
        if inst.isPlaced():
            kind = function(inst.getMaster())
            placed_by_kind[kind] = placed_by_kind.get(kind, 0) + 1
    for kind in list(KINDS) + sorted(set(by_kind) - set(KINDS)):
        centres = by_kind[kind]
        figure(f"spare_{kind}_count", placed_by_kind.get(kind, 0))
        figure(f"spare_{kind}_left", len(centres))
        if not centres:
            figure(f"spare_{kind}_reach_um", "none")
            failures.append(f"kind missing: no placed {kind} spare left unused")
            continue
        nearest = nearest_farthest(logic, numpy.array(centres, dtype=float) / units)
        worst = int(nearest.argmax())
        figure(f"spare_{kind}_reach_um", float(nearest[worst]))
        if nearest[worst] > limit:
            over = int((nearest > limit).sum())
            x, y = logic[worst]
            failures.append(f"{logic_names[worst]} at ({x:.2f}, {y:.2f}) um: nearest {kind} spare {nearest[worst]:.2f} um "
                            f"away, over {limit:g} um, the worst of {over} logic cells")

    # tie cell of each group
    for group, kinds in sorted(groups.items()):
        if TIE not in kinds:
            failures.append(f"group {group}: no tie cell of its own")

    # pins of every unused spare
    tied_nets = {}
    spare_names = {inst.getName() for inst in spares}
    for inst in spares:
        name = inst.getName()
        if name in used:
            continue
        tie = function(inst.getMaster()) == TIE
        for iterm in signal_iterms(inst):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                if net is not None and net.getName() not in tied_nets:
                    tied_nets[net.getName()] = tie_driven(net)
                if net is not None and tied_nets[net.getName()]:
                    continue
                if net is None:
                    source = "no net"
                else:
                    source = f"net {net.getName()} driven by {', '.join(drivers(net)) or 'nothing'}"
                if pin == "CLK":
                    failures.append(f"{name}: clock pin CLK not tied, {source}")
                elif pin in ("SCD", "SCE"):
                    failures.append(f"{name}: in a chain, {pin} not tied, {source}")
                else:
                    failures.append(f"{name}: input {pin} not tied, {source}")
                continue
            if net is None:
                continue
            # a tie cell of a group may feed spare inputs, nothing else
            loads = [pin_name(other) for other in net.getITerms()
                     if other.getInst().getName() != name
                     and not (tie and other.getInst().getName() in spare_names and other.getIoType() == "INPUT")]
            loads += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
            if not loads:
                continue
            if pin == "Q":
                failures.append(f"{name}: in a chain, Q on net {net.getName()} reaches {', '.join(loads[:3])}")
            else:
                failures.append(f"{name}: output {pin} on net {net.getName()} reaches {', '.join(loads[:3])}")

    # pins of every used spare
    group_ties = {}
    for inst in spares:
        if function(inst.getMaster()) == TIE:
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName() == "LO" and iterm.getNet() is not None:
                    group_ties[iterm.getNet().getName()] = inst.getName()
    unused_names = spare_names - set(used)
    for name, (kind, became) in used.items():
        inst = spare_by_name.get(name)
        if inst is None:
            continue
        outputs = []
        loaded = False
        for iterm in signal_iterms(inst):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                if net is None:
                    failures.append(f"{name}: used, but input {pin} is open")
                elif net.getName() in group_ties:
                    failures.append(f"{name}: used, but input {pin} is still tied, on net {net.getName()} "
                                    f"of {group_ties[net.getName()]}")
                elif not drivers(net):
                    failures.append(f"{name}: used, but input {pin} on net {net.getName()} has no driver")
                continue
            if net is None:
                continue
            outputs.append(net.getName())
            # an unused spare on the net fails on its own, so it is no load here
            loads = [other for other in net.getITerms()
                     if other.getInst().getName() != name and other.getInst().getName() not in unused_names
                     and other.getIoType() == "INPUT"]
            if loads or any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms()):
                loaded = True
        if not loaded:
            failures.append(f"{name}: used, but its output has no load")
        print(f"USED {name} {inst.getMaster().getName()} {' '.join(outputs) or 'open'} {became}")

    # padding beside every spare
    padded = {}

    def needs_padding(master):
        if master.getName() not in padded:
            pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in SIGNAL_TYPES)
            padded[master.getName()] = master.getType() == "CORE" and (pins >= least or function(master) == TIE)
        return padded[master.getName()]

    unpadded = set()
    for y, members in by_row.items():
        members.sort(key=lambda member: (member[0], member[1]))
        reach = None
        for index, (x0, x1, inst) in enumerate(members):
            left = reach
            if reach is None or x1 > reach[0]:
                reach = (x1, inst)
            name = inst.getName()
            if not name.startswith("spare_"):
                continue
            neighbours = []
            if left is not None and x0 - left[0] < gap:
                neighbours.append(("left", left[1]))
            if index + 1 < len(members) and members[index + 1][0] - x1 < gap:
                neighbours.append(("right", members[index + 1][2]))
            for side, other in neighbours:
                if needs_padding(inst.getMaster()):
                    failures.append(f"{name}: no free site on its {side}, where {other.getName()} "
                                    f"({other.getMaster().getName()}) stands")
                elif needs_padding(other.getMaster()):
                    failures.append(f"{name}: stands in the free site of {other.getName()} "
                                    f"({other.getMaster().getName()}) on its {side}")
                else:
                    continue
                unpadded.add(name)

    square = units * units
    figure("spares_used", len(used))
    figure("spare_reach_limit_um", limit)
    figure("logic_cells", len(logic_names))
    figure("spare_cells", len(spares))
    figure("spare_groups", len(groups))
    figure("spare_area_um2", spare_area / square)
    figure("standard_cell_area_um2", logic_area / square)
    figure("spare_area_percent", 100.0 * spare_area / logic_area if logic_area else 0.0)
    figure("spares_without_padding", len(unpadded))
    verdict(CHECK, failures)


main_guard(CHECK, main)
