import argparse
import collections
import sys


COLUMNS = ["net", "pin", "direction", "master", "arrival_rise_ns", "arrival_fall_ns", "slew_rise_ns", "slew_fall_ns"]


class Pin:
    def __init__(self, fields):
        self.net, self.name, self.direction, self.master = plain(fields[0]), plain(fields[1]), fields[2], fields[3]
        self.arrival = {"rise": float(fields[4]), "fall": float(fields[5])}
        self.slew = {"rise": float(fields[6]), "fall": float(fields[7])}


def read_arrivals(path):
    pins = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            pin = Pin(fields)
            pins[pin.name] = pin
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, total):
        self.total = total
        self.driver = None
        self.loads = []
        self.ground = collections.defaultdict(float)
        self.coupling = collections.defaultdict(float)
        self.resistors = []


def read_spef(path, wanted):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "map":
                if key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                    names[key] = plain(words[1])
                    continue
                section = None
            if key == "*NAME_MAP":
                section = "map"
                continue

            def node(word):
                if word.startswith("*"):
                    head, _, tail = word.partition(":")
                    if head not in names:
                        raise ValueError(f"{path}:{number}: unmapped name {head}")
                    return names[head] + (":" + tail if tail else "")
                return plain(word)

            if key == "*D_NET":
                name = node(words[1])
                net = Net(float(words[2])) if name in wanted else None
                if net is not None:
                    nets[name] = net
                section = None
            elif net is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = node(words[1]).replace(":", "/")
                # a block input port drives its net, as does a cell output
                drives = (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I")
                if drives:
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif section == "*CAP":
                if len(words) == 3:
                    net.ground[node(words[1])] += float(words[2])
                elif len(words) == 4:
                    net.coupling[node(words[1])] += float(words[3])
                else:
                    raise ValueError(f"{path}:{number}: capacitance line of {len(words)} fields")
            elif section == "*RES":
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: resistance line of {len(words)} fields")
                net.resistors.append((node(words[1]), node(words[2]), float(words[3])))
    missing = wanted - set(nets)
    if missing:
        raise ValueError(f"{path}: {len(missing)} clock nets missing, e.g. {sorted(missing)[0]}")
    return nets


def pin_node(pin):
    # pins are written instance:pin in SPEF; compare them as instance/pin
    return pin.replace(":", "/") if ":" in pin and not pin.split(":")[-1].isdigit() else pin


def elmore(net):
    """Path resistance (ohm) and Elmore delay (ns) from the driver to each load, couplings grounded."""
    neighbours = collections.defaultdict(list)
    for a, b, ohms in net.resistors:
        a, b = pin_node(a), pin_node(b)
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    cap = collections.defaultdict(float)
    for table in (net.ground, net.coupling):
        for name, farads in table.items():
            cap[pin_node(name)] += farads
    root = net.driver
    if root is None or (root not in neighbours and net.resistors):
        return {}, 0
    parent = {root: (None, 0.0)}
    order = [root]
    for current in order:
        for other, ohms in neighbours[current]:
            if other not in parent:
                parent[other] = (current, ohms)
                order.append(other)
    loops = len(net.resistors) - (len(order) - 1)
    downstream = collections.defaultdict(float)
    for current in reversed(order):
        downstream[current] += cap[current]
        above = parent[current][0]
        if above is not None:
            downstream[above] += downstream[current]
    resistance = {root: 0.0}
    delay = {root: 0.0}
    for current in order[1:]:
        above, ohms = parent[current]
        resistance[current] = resistance[above] + ohms
        # ohm times pF gives ps
        delay[current] = delay[above] + ohms * downstream[current]
    return {load: (resistance.get(load, 0.0), delay.get(load, 0.0)) for load in net.loads}, loops


def main():
    parser = argparse.ArgumentParser(description="clock-net parasitics and arrivals of two extractions")
    parser.add_argument("--spef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--arrivals", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--nets-out", required=True)
    args = parser.parse_args()

    tables = [read_arrivals(path) for path in args.arrivals]
    if set(tables[0]) != set(tables[1]):
        raise ValueError("the arrival tables list different pins")
    wanted = {pin.net for pin in tables[0].values()}
    spefs = [read_spef(path, wanted) for path in args.spef]

    # clock tree: each pin's net, each net's driver, each cell's input on a clock net
    net_of = {}
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    for pin in tables[0].values():
        net_of[pin.name] = pin.net
        if pin.direction == "out":
            driver_of[pin.net] = pin.name
        else:
            inputs_of[pin.name.rsplit("/", 1)[0]].append(pin.name)
    driving = {pin.rsplit("/", 1)[0] for pin in driver_of.values()}

    def root_net(net):
        while net in driver_of:
            cell = driver_of[net].rsplit("/", 1)[0]
            if not inputs_of[cell]:
                break
            net = net_of[inputs_of[cell][0]]
        return net

    # per net: capacitance split, resistance, Elmore delay to the loads
    per_net = []
    for name in sorted(wanted):
        row = {"net": name, "clock": root_net(name)}
        for label, nets in zip(args.labels, spefs):
            net = nets[name]
            paths, loops = elmore(net)
            row[label] = {
                "total_ff": net.total * 1e3,
                "ground_ff": sum(net.ground.values()) * 1e3,
                "coupling_ff": sum(net.coupling.values()) * 1e3,
                "resistance_ohm": sum(ohms for _, _, ohms in net.resistors),
                "resistors": len(net.resistors),
                "loops": loops,
                "max_path_ohm": max((value[0] for value in paths.values()), default=0.0),
                "max_elmore_ps": max((value[1] for value in paths.values()), default=0.0),
            }
        per_net.append(row)
    fields = ["total_ff", "ground_ff", "coupling_ff", "resistance_ohm", "resistors", "loops", "max_path_ohm", "max_elmore_ps"]
    with open(args.nets_out, "w") as file:
        file.write("\t".join(["net", "clock"] + [f"{label}_{field}" for label in args.labels for field in fields]) + "\n")
        for row in per_net:
            values = [row["net"], row["clock"]] + [f"{row[label][field]:.6g}" for label in args.labels for field in fields]
            file.write("\t".join(values) + "\n")

    print(f"clock nets {len(per_net)}")
    for clock in sorted({row["clock"] for row in per_net if row["clock"] in ("core_clk", "ring_clk")}) + ["all"]:
        rows = [row for row in per_net if clock == "all" or row["clock"] == clock]
        print(f"{clock}: {len(rows)} nets")
        for field in ["total_ff", "ground_ff", "coupling_ff", "resistance_ohm", "resistors"]:
            sums = [sum(row[label][field] for row in rows) for label in args.labels]
            print(f"  {field:16s} {sums[0]:12.2f} {sums[1]:12.2f}  ratio {sums[1] / sums[0] if sums[0] else float('nan'):.4f}")

    # registers of the clock: arrival split into cell delays and wire delays along each path, with the edge
    # turned at every inverting cell
    registers = [name for name, pin in tables[0].items()
                 if name.endswith("/CLK") and name.rsplit("/", 1)[0] not in driving and root_net(pin.net) == args.clock]
    if not registers:
        raise ValueError(f"no register pin of {args.clock}")
    split = [[0.0, 0.0, 0.0, 0.0] for _ in args.labels]
    for name in registers:
        for side, table in enumerate(tables):
            cells = wires = 0.0
            current = name
            edge = "rise"
            while True:
                source = driver_of.get(net_of[current])
                if source is None:
                    break
                wires += table[current].arrival[edge] - table[source].arrival[edge]
                cell = source.rsplit("/", 1)[0]
                if not inputs_of[cell]:
                    break
                before = {"rise": "fall", "fall": "rise"}[edge] if "inv" in table[source].master else edge
                cells += table[source].arrival[edge] - table[inputs_of[cell][0]].arrival[before]
                current = inputs_of[cell][0]
                edge = before
            split[side][0] += table[name].arrival["rise"]
            split[side][1] += cells
            split[side][2] += wires
            split[side][3] += table[name].slew["rise"]
    count = len(registers)
    print(f"{args.clock} registers {count}: mean of arrival, cell delays, wire delays, clock-pin slew (ns)")
    for label, sums in zip(args.labels, split):
        print(f"  {label:10s} " + " ".join(f"{value / count:.4f}" for value in sums))
    print("  difference " + " ".join(f"{(second - first) / count:+.4f}" for first, second in zip(*split)))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
