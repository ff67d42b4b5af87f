import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="a SPEF with the clock nets' resistance or capacitance brought to another extraction's totals")
    parser.add_argument("spef")
    parser.add_argument("nets", help="table of compare_parasitics.py")
    parser.add_argument("output")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], help="the SPEF's label in the table, then the target's")
    parser.add_argument("--scale", choices=["resistance", "ground", "coupling", "capacitance"], required=True)
    args = parser.parse_args()

    source, target = args.labels
    factors = {}
    with open(args.nets) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            factor = {}
            for field in ("resistance_ohm", "ground_ff", "coupling_ff"):
                have, want = float(row[f"{source}_{field}"]), float(row[f"{target}_{field}"])
                factor[field] = want / have if have > 0 else 1.0
            factors[row["net"]] = factor
    if not factors:
        raise ValueError(f"{args.nets}: no nets")

    names = {}
    scaled = 0
    factor = None
    section = None
    with open(args.spef) as file, open(args.output, "w") as out:
        for line in file:
            words = line.split()
            if words and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and section is None:
                names[words[0]] = words[1].replace("\\", "")
            if not words:
                out.write(line)
                continue
            key = words[0]
            if key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                factor = factors.get(name)
                section = "net"
                if factor is not None:
                    scaled += 1
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                factor = None
                section = "done"
            elif factor is not None and section == "*CAP":
                if len(words) == 3 and args.scale in ("ground", "capacitance"):
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor['ground_ff']:.6g}\n"
                elif len(words) == 4 and args.scale in ("coupling", "capacitance"):
                    line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor['coupling_ff']:.6g}\n"
            elif factor is not None and section == "*RES" and args.scale == "resistance":
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor['resistance_ohm']:.6g}\n"
            out.write(line)
    if scaled != len(factors):
        raise ValueError(f"{args.spef}: {scaled} of {len(factors)} clock nets found")
    print(f"{scaled} clock nets scaled ({args.scale})")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
