import argparse
import os
import re
import sys

# each case: one 100 um wire "a" from (50, 100) um, with its layer, its direction and its neighbours
# (net, layer, x0, y0, x1, y1 in nm); a neighbour net named VDD is a supply wire of that width
CASES = {
    "met3_alone": ("met3", True, []),
    "met3_side_min": ("met3", True, [("n1", "met3", 50000, 100600, 150000, 100600), ("n2", "met3", 50000, 99400, 150000, 99400)]),
    "met3_side_wide": ("met3", True, [("n1", "met3", 50000, 101005, 150000, 101005), ("n2", "met3", 50000, 98995, 150000, 98995)]),
    "met3_cross_met2": ("met3", True, [(f"c{i}", "met2", 52000 + 2000 * i, 90000, 52000 + 2000 * i, 110000) for i in range(48)]),
    "met3_cross_met4": ("met3", True, [(f"c{i}", "met4", 52000 + 2000 * i, 90000, 52000 + 2000 * i, 110000) for i in range(48)]),
    "met3_over_met1": ("met3", True, [("d0", "met1", 50000, 100000, 150000, 100000)]),
    "met3_met1_1um_aside": ("met3", True, [("d0", "met1", 50000, 101000, 150000, 101000)]),
    "met3_six_met1_aside": ("met3", True, [(f"d{k + 4}", "met1", 50000, 100000 + 340 * k, 150000, 100000 + 340 * k) for k in (-4, -3, -2, 2, 3, 4)]),
    "met3_under_met5": ("met3", True, [("d0", "met5", 50000, 100000, 150000, 100000)]),
    "met3_under_met5_supply": ("met3", True, [("VDD", "met5 1600", 40000, 100000, 160000, 100000)]),
    "met3_over_met1_rails": ("met3", True, [("VDD", "met1 480", 40000, 100000 + 2720 * k, 160000, 100000 + 2720 * k) for k in range(-3, 4)]),
    "met4_alone": ("met4", False, []),
    "met4_side_min": ("met4", False, [("n1", "met4", 100600, 50000, 100600, 150000), ("n2", "met4", 99400, 50000, 99400, 150000)]),
    "met4_met2_1um_aside": ("met4", False, [("d0", "met2", 101000, 50000, 101000, 150000)]),
}


def pin(name, net, layer, x, y, direction, use="SIGNAL"):
    return (f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}\n"
            f"      + LAYER {layer} ( -140 -140 ) ( 140 140 ) + PLACED ( {x} {y} ) N ;\n")


def write_case(path, layer, horizontal, neighbours):
    x0, y0, x1, y1 = (50000, 100000, 150000, 100000) if horizontal else (100000, 50000, 100000, 150000)
    pins = [pin("a", "a", layer, x0, y0, "INPUT"), pin("a_end", "a", layer, x1, y1, "OUTPUT")]
    nets = [f"    - a ( PIN a ) ( PIN a_end ) + USE SIGNAL\n      + ROUTED {layer} ( {x0} {y0} ) ( {x1} {y1} ) ;\n"]
    supply = []
    for net, wire_layer, left, bottom, right, top in neighbours:
        if net == "VDD":
            keyword = "+ ROUTED" if not supply else "NEW"
            supply.append(f"      {keyword} {wire_layer} + SHAPE STRIPE ( {left} {bottom} ) ( {right} {top} )\n")
            continue
        pins.append(pin(net, net, wire_layer, left, bottom, "INPUT"))
        nets.append(f"    - {net} ( PIN {net} ) + USE SIGNAL\n      + ROUTED {wire_layer} ( {left} {bottom} ) ( {right} {top} ) ;\n")
    if supply:
        pins.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;\n")
    text = ["VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;\n",
            "DIEAREA ( 0 0 ) ( 200000 200000 ) ;\n",
            f"PINS {len(pins)} ;\n", *pins, "END PINS\n"]
    if supply:
        text += ["SPECIALNETS 1 ;\n    - VDD ( PIN VDD ) + USE POWER\n", *supply, "    ;\nEND SPECIALNETS\n"]
    text += [f"NETS {len(nets)} ;\n", *nets, "END NETS\nEND DESIGN\n"]
    with open(path, "w") as file:
        file.write("".join(text))


def wire_a(path):
    with open(path) as file:
        text = file.read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.M | re.S):
        if names.get(match.group(1), match.group(1)) != "a":
            continue
        body = match.group(3)
        if "*CAP" not in body:
            raise ValueError(f"{path}: net a has no capacitance")
        lines = [line.split() for line in body.split("*CAP")[1].split("*RES")[0].strip().splitlines()]
        ground = sum(float(words[2]) for words in lines if len(words) == 3)
        coupling = sum(float(words[3]) for words in lines if len(words) == 4)
        return float(match.group(2)) * 1e3, ground * 1e3, coupling * 1e3
    raise ValueError(f"{path}: no net a")


def main():
    parser = argparse.ArgumentParser(description="single-wire layouts for two extractions, and their capacitance")
    parser.add_argument("folder")
    parser.add_argument("--write", action="store_true", help="write the layouts and their list")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"), help="compare FOLDER/CASE.FIRST.spef with CASE.SECOND.spef")
    args = parser.parse_args()

    if args.write:
        os.makedirs(args.folder, exist_ok=True)
        for name, (layer, horizontal, neighbours) in CASES.items():
            write_case(os.path.join(args.folder, f"{name}.def"), layer, horizontal, neighbours)
        with open(os.path.join(args.folder, "cases.txt"), "w") as file:
            file.write("\n".join(CASES) + "\n")
    if args.labels:
        first, second = args.labels
        print(f"{'case':24s} {first + ' total, ground, coupling (fF)':>36s} {second + ' total, ground, coupling (fF)':>36s}  ratio")
        for name in CASES:
            one = wire_a(os.path.join(args.folder, f"{name}.{first}.spef"))
            two = wire_a(os.path.join(args.folder, f"{name}.{second}.spef"))
            print(f"{name:24s} {one[0]:12.2f} {one[1]:11.2f} {one[2]:11.2f} {two[0]:12.2f} {two[1]:11.2f} {two[2]:11.2f}  {two[0] / one[0]:.3f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
