import re
import sys

# the routed nets of the scratch copy replace their unrouted entries in the edited layout, and every other line of it
# stays as it was
ENTRY = re.compile(r"^\s*- (\S+)")


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no entry starts here: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    text = text.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    edited_path, scratch_path, nets_path, output_path = sys.argv[1:5]
    edited = open(edited_path).read().split("\n")
    scratch = open(scratch_path).read().split("\n")
    changed = [name for name in open(nets_path).read().split() if name]

    # vias that the router made for the new wires
    edited_vias = entries(edited, *sections(edited, "VIAS"))
    scratch_vias = entries(scratch, *sections(scratch, "VIAS"))
    new_vias = []
    for name, span in scratch_vias.items():
        if name not in edited_vias:
            new_vias.extend(scratch[span[0]:span[1]])
        elif edited[slice(*edited_vias[name])] != scratch[slice(*span)]:
            raise ValueError(f"via {name} differs between the copies")

    edited_nets = entries(edited, *sections(edited, "NETS"))
    scratch_nets = entries(scratch, *sections(scratch, "NETS"))
    if set(edited_nets) != set(scratch_nets):
        raise ValueError("the copies hold different nets")
    replaced = {}
    for name in changed:
        if name not in edited_nets:
            raise ValueError(f"{name} is not a net of {edited_path}")
        old, new = edited_nets[name], scratch_nets[name]
        if connections(edited, old) != connections(scratch, new):
            raise ValueError(f"{name} has other connections in the scratch copy")
        if any("+ ROUTED" in line for line in edited[old[0]:old[1]]):
            raise ValueError(f"{name} has wires in {edited_path}")
        if not any("+ ROUTED" in line for line in scratch[new[0]:new[1]]):
            raise ValueError(f"{name} was not routed in {scratch_path}")
        replaced[old[0]] = (old[1], scratch[new[0]:new[1]])

    output = []
    index = 0
    vias_start, vias_end = sections(edited, "VIAS")
    while index < len(edited):
        line = edited[index]
        if index == vias_start and new_vias:
            output.append(f"VIAS {len(edited_vias) + len(scratch_vias) - len(set(edited_vias) & set(scratch_vias))} ;")
            index += 1
            continue
        if index == vias_end and new_vias:
            output.extend(new_vias)
        if index in replaced:
            end, lines = replaced[index]
            output.extend(lines)
            index = end
            continue
        output.append(line)
        index += 1
    with open(output_path, "w") as file:
        file.write("\n".join(output))
    print(f"nets spliced: {len(replaced)}, vias added: {len([line for line in new_vias if ENTRY.match(line)])}")


main()
