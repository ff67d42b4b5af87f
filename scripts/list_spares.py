import re
import sys

# every spare of a final DEF with its kind and place, as a table for the chip team
COMPONENT = re.compile(r"^\s*-\s+(spare_(\d{3})_(\w+))\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_used(path):
    with open(path, newline="") as file:
        lines = [line.strip() for line in file.read().lstrip("\ufeff").splitlines()]
    if not lines or lines[0] != "instance,kind,became":
        sys.exit(f"{path}: header is not instance,kind,became")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 3 or not all(fields) or fields[0] in used:
            sys.exit(f"{path} line {number}: not three fields, or a spare listed twice")
        used[fields[0]] = fields[2]
    return used


def main():
    def_path, output = sys.argv[1], sys.argv[2]
    used = read_used(sys.argv[3]) if len(sys.argv) > 3 else None
    units = None
    rows = []
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                name, group, kind, master, x, y, orient = match.groups()
                rows.append((name, group, kind, master, int(x), int(y), orient))
    if units is None or not rows:
        sys.exit(f"{def_path}: no units or no spares")

    # a used spare that the layout lacks would drop out of the table unseen
    if used is not None:
        missing = sorted(set(used) - {row[0] for row in rows})
        if missing:
            sys.exit(f"{def_path}: no placed spare {', '.join(missing)}")

    with open(output, "w") as table:
        header = "instance,group,kind,master,x_um,y_um,orientation"
        table.write(header + (",used,became\n" if used is not None else "\n"))
        for name, group, kind, master, x, y, orient in rows:
            line = f"{name},{group},{kind},{master},{x / units:.3f},{y / units:.3f},{orient}"
            if used is not None:
                line += f",yes,{used[name]}" if name in used else ",no,"
            table.write(line + "\n")
    groups = len({row[1] for row in rows})
    summary = f"spares listed: {len(rows)} in {groups} groups"
    if used is not None:
        summary += f", {len(used)} used"
    print(summary)


main()
