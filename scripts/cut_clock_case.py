import argparse
import re
import sys

OUTPUTS = {"X", "Y", "GCLK"}
INPUTS = {"A", "CLK"}


def sections(path):
    head = []
    blocks = {}
    current = None
    with open(path) as file:
        for line in file:
            word = line.split()[0] if line.split() else ""
            if current is None and word in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                current = word
                blocks[current] = []
                continue
            if current is not None:
                if word == "END" and line.split()[1:2] == [current]:
                    current = None
                else:
                    blocks[current].append(line)
                continue
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                head.append(line)
    return head, blocks


def items(lines):
    # one DEF statement from its '- name' to the closing semicolon
    found = {}
    text = []
    for line in lines:
        if line.lstrip().startswith("- ") and not text:
            text = [line]
        elif text:
            text.append(line)
        if text and line.rstrip().endswith(";"):
            found[text[0].split()[1]] = text
            text = []
    return found


def connections(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0].split("+")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("net")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--other-ports", nargs="*", default=["ring_clk"])
    arguments = parser.parse_args()

    head, blocks = sections(arguments.def_file)
    nets = items(blocks["NETS"])
    components = items(blocks["COMPONENTS"])
    pins = items(blocks["PINS"])
    if arguments.net not in nets:
        sys.exit(f"cut_clock_case: no net {arguments.net}")

    # from the net back to the clock port through each driver's input
    chain = [arguments.net]
    while not any(inst == "PIN" for inst, _ in connections(nets[chain[-1]])):
        driver = [inst for inst, pin in connections(nets[chain[-1]]) if pin in OUTPUTS]
        if len(driver) != 1:
            sys.exit(f"cut_clock_case: {chain[-1]} has {len(driver)} drivers")
        upstream = [name for name, text in nets.items()
                    if any(inst == driver[0] and pin in INPUTS for inst, pin in connections(text))]
        if len(upstream) != 1:
            sys.exit(f"cut_clock_case: {driver[0]} has {len(upstream)} input nets")
        chain.append(upstream[0])
    for port in arguments.other_ports:
        chain.append(next(name for name, text in nets.items() if ("PIN", port) in connections(text)))

    used = sorted({inst for name in chain for inst, _ in connections(nets[name]) if inst != "PIN"})
    ports = [arguments.clock_port] + arguments.other_ports
    out = sys.stdout
    out.writelines(head)
    if "VIAS" in blocks:
        out.write(f"VIAS {len(items(blocks['VIAS']))} ;\n")
        out.writelines(blocks["VIAS"])
        out.write("END VIAS\n")
    out.write(f"COMPONENTS {len(used)} ;\n")
    for inst in used:
        out.writelines(components[inst])
    out.write("END COMPONENTS\n")
    out.write(f"PINS {len(ports)} ;\n")
    for port in ports:
        out.writelines(pins[port])
    out.write("END PINS\n")
    out.write(f"NETS {len(chain)} ;\n")
    for name in reversed(chain):
        # the non-default rules of the clock tree are not carried over
        text = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in nets[name]]
        out.writelines(text)
    out.write("END NETS\nEND DESIGN\n")


main()
