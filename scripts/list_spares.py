import re
import sys

# every spare of a final DEF with its kind and place, as a table for the chip team
COMPONENT = re.compile(r"^\s*-\s+(spare_(\d{3})_(\w+))\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    def_path, output = sys.argv[1], sys.argv[2]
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
    with open(output, "w") as table:
        table.write("instance,group,kind,master,x_um,y_um,orientation\n")
        for name, group, kind, master, x, y, orient in rows:
            table.write(f"{name},{group},{kind},{master},{x / units:.3f},{y / units:.3f},{orient}\n")
    groups = len({row[1] for row in rows})
    print(f"spares listed: {len(rows)} in {groups} groups")


main()
