import argparse
import json
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import ROOT, figure, tcl_settings, verdict

CHECK = "scan_shift"
PERIOD_NS = 50
EXTRA_CYCLES = 64
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def parse_netlist(path):
    with open(path) as file:
        words = tokens(file.read())
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected is not None and word != expected:
            raise ValueError(f"{path}: expected {expected} at token {position}, found {word}")
        position += 1
        return word

    def net_expression():
        word = take()
        if word == "{":
            parts = [net_expression()]
            while take() == ",":
                parts.append(net_expression())
            return parts
        if words[position] == "[":
            take("[")
            index = take()
            take("]")
            return f"{word}[{index}]"
        return word

    module = None
    ports = {}
    instances = []
    assigns = []
    while position < len(words):
        word = take()
        if word == "module":
            module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while take() == ",":
                names.append(take())
            if word != "wire":
                for name in names:
                    ports[name] = (word, width)
        elif word == "assign":
            left = net_expression()
            take("=")
            right = net_expression()
            take(";")
            assigns.append((left, right))
        elif word == "endmodule":
            break
        else:
            cell = word
            name = take()
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                net = net_expression() if words[position] != ")" else None
                take(")")
                if isinstance(net, list):
                    for index, part in enumerate(reversed(net)):
                        pins[f"{pin}[{index}]"] = part
                else:
                    pins[pin] = net
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((cell, name, pins))
    if module is None:
        raise ValueError(f"{path}: no module")
    return module, ports, instances, assigns


class Nets:
    def __init__(self, instances, assigns):
        self.parent = {}
        for left, right in assigns:
            self.join(left, right)
        self.constants = {self.find(left) for left, right in assigns if isinstance(right, str) and "'" in right}
        self.sinks = {}
        self.cells = {}
        for cell, name, pins in instances:
            self.cells[name] = (cell, pins)
            if "__conb_" in cell:
                self.constants.update(self.find(pins[pin]) for pin in ("HI", "LO") if pins.get(pin) is not None)
            for pin, net in pins.items():
                if net is not None and pin.split("[")[0] not in OUTPUT_PINS:
                    self.sinks.setdefault(self.find(net), []).append((name, pin))

    def tied(self, net):
        # a constant, a net assigned one, or a net driven by a tie cell
        if net is None:
            return False
        if "'" in net:
            return True
        return self.find(net) in self.constants

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        if "'" in right:
            return
        self.parent[self.find(left)] = self.find(right)


def reach(nets, net, end):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append(("end", None, inversions))
        for name, pin in nets.sinks.get(net, []):
            cell, pins = nets.cells[name]
            if pin == "SCD":
                found.append(("flop", name, inversions))
            elif pin == "A" and re.search(r"__(clk)?(dly)?(buf|inv|dlygate|dlymetal)", cell):
                onward = pins.get("X", pins.get("Y"))
                if onward is not None:
                    pending.append((nets.find(onward), inversions + ("inv" in cell)))
    return found


def trace_chain(nets, chain):
    net = nets.find(f"scan_in[{chain}]")
    end = nets.find(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    while True:
        found = reach(nets, net, end)
        if len(found) != 1:
            targets = ", ".join(name or "scan_out" for _, name, _ in found) or "nothing"
            raise ValueError(f"chain {chain} after {len(flops)} flops reaches {targets} from net {net}")
        kind, name, steps = found[0]
        inversions += steps
        if kind == "end":
            return flops, inversions
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        net = nets.cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain} has an open output at {name}")
        net = nets.find(net)


def testbench(module, ports, clock_of, phases, directory):
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
    width = len(clock_of)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        range_text = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode") or resets.get(name) == "low" else "0"
            lines.append(f"  reg {range_text}{name} = {value};")
        else:
            lines.append(f"  wire {range_text}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{max(cycles for _, cycles in phases) - 1}];")
    lines.append("  integer cycle, out;")
    lines.append("  initial begin")
    lines.append(f"    out = $fopen(\"{directory}/scan_out.txt\", \"w\");")
    for clock, cycles in phases:
        lines.append(f"    $readmemb(\"{directory}/pattern_{clock}.txt\", pattern);")
        lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
        lines.append(f"      scan_in = pattern[cycle];")
        lines.append(f"      #{PERIOD_NS // 2 - 1};")
        lines.append(f"      $fdisplay(out, \"{clock} %0d %b\", cycle, scan_out);")
        lines.append(f"      #1 {clock} = 1;")
        lines.append(f"      #{PERIOD_NS // 2} {clock} = 0;")
        lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(directory, "scan_shift_tb.v")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path


def sram_model(kit_model, directory):
    # the simulator cannot bind a memory that a $display names ahead of its declaration,
    # so a run-time copy of the kit's model declares it before the first process
    with open(kit_model) as file:
        lines = file.readlines()
    memory = [line for line in lines if re.match(r"\s*reg\s.*\bmem\s*\[", line)]
    if len(memory) != 1:
        raise RuntimeError(f"{kit_model}: no single memory declaration")
    lines.remove(memory[0])
    first = next(index for index, line in enumerate(lines) if re.match(r"\s*always\b", line))
    lines.insert(first, memory[0])
    path = os.path.join(directory, os.path.basename(kit_model))
    with open(path, "w") as file:
        file.writelines(lines)
    return path


def write_order(path, order, clock_of, netlist):
    # position 1 is the flip-flop next to scan_in, so a pattern shifted in leaves in the reverse order
    temporary = f"{path}.new"
    with open(temporary, "w") as file:
        file.write(f"# scan chain order of {os.path.basename(netlist)}, written by scripts/check_scan_shift.py "
                   f"after every chain shifted a pattern in simulation\n")
        file.write("chain,clock,position,instance\n")
        for chain, flops in enumerate(order):
            for position, name in enumerate(flops, start=1):
                file.write(f"{chain},{clock_of[chain]},{position},{name.lstrip(chr(92))}\n")
    os.replace(temporary, path)
    figure("scan_order_rows", sum(len(flops) for flops in order))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", help="chains per clock, as core_clk=8,ring_clk=1; default from the flow's settings")
    parser.add_argument("--order", help="writes each chain's flip-flops from scan_in to scan_out to this CSV file, "
                                        "only once every chain has shifted its pattern")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    netlist = os.path.abspath(arguments.netlist)
    os.makedirs(work, exist_ok=True)
    os.chdir(ROOT)

    settings = tcl_settings(["chains_core", "chains_ring", "chain_limit"])
    if arguments.chains:
        layout = [(clock, int(count)) for clock, count in (item.split("=") for item in arguments.chains.split(","))]
    else:
        layout = [("core_clk", int(settings["chains_core"])), ("ring_clk", int(settings["chains_ring"]))]
    limit = int(settings["chain_limit"])
    clock_of = [clock for clock, count in layout for _ in range(count)]

    module, ports, instances, assigns = parse_netlist(netlist)
    nets = Nets(instances, assigns)
    width = ports.get("scan_in", (None, None))[1]
    if width is None or width[0] + 1 != len(clock_of):
        raise ValueError(f"scan_in has {0 if width is None else width[0] + 1} bits for {len(clock_of)} chains")

    failures = []
    lengths = []
    chained = set()
    order = []
    for chain in range(len(clock_of)):
        flops, inversions = trace_chain(nets, chain)
        order.append(flops)
        figure(f"chain_length_{clock_of[chain]}_{chain}", len(flops))
        lengths.append(len(flops))
        chained.update(flops)
        if inversions % 2:
            failures.append(f"chain {chain} inverts")
        if len(flops) > limit:
            failures.append(f"chain {chain} holds {len(flops)} flops, over {limit}")
        if not flops:
            failures.append(f"chain {chain} is empty")
    # spare flops with a tied clock never shift, so they are left off the chains by design
    spares = {name for cell, name, pins in instances
              if "SCD" in pins and name.lstrip("\\").startswith("spare_") and nets.tied(pins.get("CLK"))}
    figure("scan_spares_left_out", len(spares))
    scan_flops = {name for cell, name, pins in instances if "SCD" in pins} - spares
    unchained = scan_flops - chained
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")

    # one phase for each clock, with only that clock running
    generator = random.Random(1)
    phases = []
    patterns = {}
    for clock, _ in layout:
        members = [chain for chain in range(len(clock_of)) if clock_of[chain] == clock]
        cycles = max(lengths[chain] for chain in members) + EXTRA_CYCLES
        bits = [[generator.randint(0, 1) if clock_of[chain] == clock else 0 for chain in range(len(clock_of))]
                for _ in range(cycles)]
        patterns[clock] = bits
        phases.append((clock, cycles))
        with open(os.path.join(work, f"pattern_{clock}.txt"), "w") as file:
            for row in bits:
                file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = testbench(module, ports, clock_of, phases, work)

    # sequential primitives get a unit delay, the clock tree none, so no flop sees its neighbour's new value
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref")
    sram = sram_model(os.path.join(models, "sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"), work)
    cells = os.path.join(models, "sky130_fd_sc_hd/verilog")
    binary = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
                       bench, netlist, "-l", f"{cells}/primitives.v", "-l", f"{cells}/sky130_fd_sc_hd.v", "-l", sram]
    with open(os.path.join(work, "compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"the simulator did not compile the netlist, see {work}/compile.log")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        if subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"the simulation failed, see {work}/simulation.log")

    seen = {clock: [] for clock, _ in layout}
    with open(os.path.join(work, "scan_out.txt")) as file:
        for line in file:
            clock, cycle, value = line.split()
            seen[clock].append(value[::-1])
    for chain, clock in enumerate(clock_of):
        sent = [row[chain] for row in patterns[clock]]
        got = [value[chain] for value in seen[clock]]
        if len(got) != len(sent):
            raise RuntimeError(f"{len(got)} samples of {len(sent)} on {clock}")
        length = lengths[chain]
        measured = None
        for lag in range(len(sent) - EXTRA_CYCLES // 2 + 1):
            if all(got[cycle] == str(sent[cycle - lag]) for cycle in range(lag, len(sent))):
                measured = lag
                break
        figure(f"scan_chain_{chain}_flops", length)
        figure(f"scan_chain_{chain}_shift_cycles", "none" if measured is None else measured)
        if measured != length:
            failures.append(f"chain {chain} on {clock}: {length} flops, pattern out after "
                            f"{'no lag' if measured is None else f'{measured} cycles'}")
    figure("scan_chains", len(clock_of))
    figure("scan_flops_chained", len(chained))
    figure("scan_flops_unchained", len(unchained))
    if arguments.order and not failures:
        write_order(arguments.order, order, clock_of, netlist)
    verdict(CHECK, failures)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"CHECK {CHECK} FAIL: cannot run ({type(error).__name__}: {error})")
    sys.exit(2)
