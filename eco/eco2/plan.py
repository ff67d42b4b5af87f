import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import numpy
from check_common import is_fill, load_layout, split_tcl_list

ECO1_SETTINGS = os.path.join(ROOT, "eco", "eco1", "settings.tcl")
SETTINGS = os.path.join(ROOT, "eco", "eco2", "settings.tcl")
RING = "u_register_ring."
SOURCE_PINS = ("Q", "Q_N", "GCLK", "HI", "LO")


def tcl_values(names):
    script = f"source {ECO1_SETTINGS}\nsource {SETTINGS}\nputs [list " + " ".join(f"[set {name}]" for name in names) + "]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip())
    return dict(zip(names, split_tcl_list(result.stdout.strip())))


def liberty_functions(path, masters):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in masters:
            continue
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end():].split("pin (")[0]
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    return functions


class Simulation:
    """the combinational logic of the block on many random patterns at once, one bit a pattern"""

    def __init__(self, block, functions, width, generator):
        self.mask = (1 << width) - 1
        self.width = width
        self.generator = generator
        self.functions = functions
        self.values = {}
        self.driver = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for iterm in net.getITerms():
                if iterm.getIoType() == "OUTPUT":
                    self.driver[net.getName()] = iterm

    def random(self):
        return self.generator.getrandbits(self.width)

    def set(self, net, value):
        self.values[net.getName()] = value & self.mask

    def value(self, net_name):
        pending = [net_name]
        while pending:
            name = pending[-1]
            if name in self.values:
                pending.pop()
                continue
            iterm = self.driver.get(name)
            inst = iterm.getInst() if iterm else None
            master = inst.getMaster().getName() if inst else None
            function = self.functions.get(master, {}).get(iterm.getMTerm().getName()) if iterm else None
            if iterm is None or function is None or iterm.getMTerm().getName() in SOURCE_PINS:
                tie = iterm.getMTerm().getName() if iterm else None
                self.values[name] = self.mask if tie == "HI" else 0 if tie == "LO" else self.random()
                pending.pop()
                continue
            inputs = {}
            missing = []
            for other in inst.getITerms():
                pin = other.getMTerm().getName()
                if other.getIoType() != "INPUT" or not re.search(rf"\b{pin}\b", function):
                    continue
                net = other.getNet()
                if net is None:
                    inputs[pin] = 0
                elif net.getName() in self.values:
                    inputs[pin] = self.values[net.getName()]
                else:
                    missing.append(net.getName())
            if missing:
                pending.extend(missing)
                continue
            expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
            self.values[name] = eval(expression, {}, inputs) & self.mask
            pending.pop()
        return self.values[net_name]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    def_path, plan_path, used_path = sys.argv[1:4]
    design, block, settings = load_layout(def_path)
    units = block.getDbUnitsPerMicron()
    values = tcl_values(["spare_reach_um", "spare_kinds", "unknown_address_spares", "plan_patterns", "plan_seed"])
    reach = float(values["spare_reach_um"]) * units
    kinds = dict(zip(*[iter(split_tcl_list(values["spare_kinds"]))] * 2))
    roles = list(zip(*[iter(split_tcl_list(values["unknown_address_spares"]))] * 2))

    def register(name):
        for suffix in ("$_DFF_P_", "$_DFF_PP0_", "$_DFF_PN0_"):
            inst = block.findInst((RING + name + suffix).replace("[", "\\[").replace("]", "\\]"))
            if inst is not None:
                return inst
        raise RuntimeError(f"no register {RING}{name}")

    def q(name):
        return register(name).findITerm("Q").getNet()

    # decode nets of release 1.2 by their function on random requests with one condition broken at a time
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    functions = liberty_functions(settings["slow_lib"], masters)
    width = int(values["plan_patterns"])
    generator = random.Random(int(values["plan_seed"]))
    simulation = Simulation(block, functions, width, generator)
    conditions = [(q("third_valid"), 1), (q("third_start"), 1), (q("second_valid"), 1), (q("second_start"), 0),
                  (q("first_valid"), 1), (q("first_start"), 0)]
    conditions += [(q(f"third_data[{bit}]"), value) for bit, value in enumerate((1, 0, 1, 0, 1, 0, 0))]
    conditions += [(block.findBTerm("ring_in_valid").getNet(), 1), (block.findBTerm("ring_in_start").getNet(), 0)]
    request = 0
    broken = [0] * len(conditions)
    for pattern in range(width):
        if generator.random() < 0.75:
            request |= 1 << pattern
            if generator.random() < 0.4:
                broken[generator.randrange(len(conditions))] |= 1 << pattern
    for (net, wanted), flipped in zip(conditions, broken):
        forced = request if wanted else 0
        forced ^= flipped
        simulation.set(net, (simulation.random() & ~request) | (forced & request))
    address = [q(f"second_data[{bit}]") for bit in range(8)]
    low_address = simulation.random() & simulation.random()
    status_address = simulation.random() & simulation.random() & ~low_address
    for bit, net in enumerate(address):
        forced = (0b100 >> bit) & 1
        value = simulation.random()
        if bit >= 3:
            value &= ~(low_address | status_address)
        else:
            value = (value & ~status_address) | (status_address if forced else 0)
        simulation.set(net, value)
    mask = simulation.mask
    value = simulation.value
    node_request = mask
    for net, wanted in conditions:
        node_request &= value(net.getName()) if wanted else ~value(net.getName())
    a = [value(net.getName()) for net in address]
    status = mask
    for bit in range(8):
        status &= a[bit] if (0b100 >> bit) & 1 else ~a[bit]
    ring_data6 = block.findBTerm("ring_in_data[6]").getNet()
    wanted = {
        "node_request": node_request & mask,
        "node_request_n": ~node_request & mask,
        "status_write": node_request & value(q("third_data[7]").getName()) & status & mask,
        "status_address": status & mask,
        "address_upper": a[4] | a[5] | a[6] | a[7],
        "ring_data6": value(ring_data6.getName()),
    }
    for name in wanted:
        print(f"pattern count {name}: {bin(wanted[name]).count('1')} of {width}")
    found = {name: [] for name in wanted}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName().startswith("spare_"):
            continue
        if not any(iterm.getIoType() == "OUTPUT" for iterm in net.getITerms()) and not net.getBTerms():
            continue
        result = value(net.getName())
        for name, target in wanted.items():
            if result == target:
                found[name].append(net)
    for name, nets in found.items():
        if not nets:
            raise RuntimeError(f"no net of release 1.2 carries {name}")
        print(f"{name}: {' '.join(net.getName() for net in nets)}")

    # spare groups nearest the answer's register, keeping every kind's reach for the rest
    answer_register = register("first_data[6]")
    focus = centre(answer_register)
    logic = []
    spares = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or master.getType() != "CORE" or not inst.isPlaced():
            continue
        match = re.match(r"spare_(\d{3})_(\w+)$", inst.getName())
        if match:
            spares.setdefault(match.group(2), []).append(inst)
        else:
            logic.append(centre(inst))
    logic = numpy.array(logic)
    chosen = {}
    taken = set()
    for role, kind in roles:
        left = [inst for inst in spares[kind] if inst.getName() not in taken]
        ranked = sorted(left, key=lambda inst: (distance(centre(inst), focus), inst.getName()))
        for candidate in ranked:
            rest = numpy.array([centre(inst) for inst in left if inst is not candidate])
            nearest = numpy.full(len(logic), numpy.inf)
            for step in range(0, len(rest), 16):
                part = rest[step:step + 16]
                gap = (numpy.abs(logic[:, 0:1] - part[:, 0]) + numpy.abs(logic[:, 1:2] - part[:, 1])).min(axis=1)
                nearest = numpy.minimum(nearest, gap)
            if nearest.max() <= reach:
                chosen[role] = candidate
                taken.add(candidate.getName())
                print(f"spare {role}: {candidate.getName()} {distance(centre(candidate), focus) / units:.1f} um from "
                      f"{answer_register.getName()}, reach of the {len(left) - 1} left {nearest.max() / units:.2f} um")
                break
        else:
            raise RuntimeError(f"no {kind} spare leaves the reach of its kind")

    # chain neighbours: the chain link on the ungated ring clock that the new register lengthens least, away from the
    # synchronizers, so that no first stage drives more than its second
    register_place = centre(chosen["register"])
    ungated = {}
    pending = [block.findBTerm("ring_clk").getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            outputs = [other for other in inst.getITerms() if other.getIoType() == "OUTPUT"
                       and other.getMTerm().getSigType() not in ("POWER", "GROUND")]
            inputs = [other for other in inst.getITerms() if other.getIoType() == "INPUT"
                      and other.getMTerm().getSigType() not in ("POWER", "GROUND")]
            if len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet() is not None:
                pending.append(outputs[0].getNet())
            elif iterm.getMTerm().getName() == "CLK" and inst.findITerm("SCD") is not None \
                    and "_sync." not in inst.getName():
                ungated[inst.getName()] = net
    links = []
    for name, clock in ungated.items():
        inst = block.findInst(name)
        scan_net = inst.findITerm("SCD").getNet()
        if scan_net is None:
            continue
        source = [iterm for iterm in scan_net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(source) != 1 or source[0].getMTerm().getName() != "Q" or source[0].getInst().getName() not in ungated:
            continue
        before = source[0].getInst()
        added = distance(centre(before), register_place) + distance(register_place, centre(inst)) \
            - distance(centre(before), centre(inst))
        links.append((added, name, before, inst))
    if not links:
        raise RuntimeError("no chain link on the ungated ring clock")
    added, _, before, after = min(links, key=lambda link: link[:2])
    clock_net = ungated[after.getName()]
    print(f"chain link: {before.getName()} -> {after.getName()}, {added / units:.1f} um longer, clock {clock_net.getName()}")

    # ring reset of the nearest register with one on the ungated ring clock
    resets = []
    for name in ungated:
        inst = block.findInst(name)
        pin = inst.findITerm("RESET_B")
        if pin is None or pin.getNet() is None:
            continue
        resets.append((distance(centre(inst), register_place), name, pin.getNet()))
    if not resets:
        raise RuntimeError("no ring register with a reset")
    _, reset_owner, reset_net = min(resets)
    print(f"reset: {reset_net.getName()} of {reset_owner}")

    def nearest_net(nets, place):
        def driver_place(net):
            outputs = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
            if outputs:
                return centre(outputs[0])
            box = net.getBTerms()[0].getBBox()
            return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        return min(nets, key=lambda net: (distance(driver_place(net), place), net.getName()))

    nets = {name: nearest_net(found[name], register_place).getName() for name in found}
    nets["address_3"] = address[3].getName()
    nets["address_2"] = address[2].getName()
    nets["address_1"] = address[1].getName()
    nets["answer_before"] = answer_register.findITerm("D").getNet().getName()
    nets["clock"] = clock_net.getName()
    nets["reset"] = reset_net.getName()
    nets["scan_enable"] = after.findITerm("SCE").getNet().getName()
    nets["chain_in"] = after.findITerm("SCD").getNet().getName()

    def tcl_word(text):
        return "{" + text + "}"

    with open(plan_path, "w") as plan:
        plan.write("set eco2_spares {\n")
        for role, _ in roles:
            plan.write(f"    {role} {tcl_word(chosen[role].getName())}\n")
        plan.write("}\nset eco2_nets {\n")
        for role, name in nets.items():
            plan.write(f"    {role} {tcl_word(name)}\n")
        plan.write("}\n")
        plan.write(f"set eco2_answer_register {tcl_word(answer_register.getName())}\n")
        plan.write(f"set eco2_chain_after {tcl_word(after.getName())}\n")
    became = {
        "register": "STATUS bit 6 register (unknown_address)",
        "decode_upper": "address bits 7 to 3 zero",
        "decode_pair": "address bits 2 and 1 not both set",
        "request": "request to an address above 0x05",
        "clear": "STATUS write with data bit 6 set (inverted)",
        "hold": "bit kept unless cleared",
        "next": "next state of STATUS bit 6",
        "select": "request to STATUS",
        "answer": "bit 6 of the answer's low byte",
    }
    with open(used_path, "w") as table:
        table.write("instance,kind,became\n")
        for role, kind in roles:
            table.write(f"{chosen[role].getName()},{kind},{became[role]}\n")
    print(f"spares used: {len(chosen)}")


main()
