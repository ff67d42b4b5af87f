import argparse
import json
import os
import re
import sys

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
CORNERS = (SLOW, "tt_025C_1v80", FAST)
DATA_LINES_KEPT = 10
DATA_SHARE_SHOWN = 0.67
MACRO_ROWS = 5
SLEW_ROWS = 12
# the reports print four decimals, sta.tsv six
SLACK_TOLERANCE = 0.00015


class MissingInput(Exception):
    pass


class Unparsed(Exception):
    pass


def read(folder, *parts):
    path = os.path.join(folder, *parts)
    if not os.path.isfile(path):
        raise MissingInput(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    if not text.strip():
        raise Unparsed(f"{path} is empty")
    return text


def report_name(*parts):
    return "/".join(parts)


# report rows

ROW = re.compile(r"^(?P<numbers>(?:\s+-?\d+(?:\.\d+)?)+)\s+(?P<text>\S.*)$")


def parse_row(line):
    match = ROW.match(line)
    if not match:
        return None
    numbers = [float(word) for word in match["numbers"].split()]
    text = match["text"]
    row = {"line": line.rstrip(), "time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
           "text": text, "pin": None}
    if text[:2] in ("^ ", "v "):
        row["pin"] = text[2:].split()[0]
    return row


def on_instance(row, name):
    return row["pin"] is not None and (row["pin"] == name or row["pin"].startswith(name + "/"))


# paths

def split_paths(text, name):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [parse_path(block, name) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise Unparsed(f"{name} holds no path")
    return paths


def parse_path(block, name):
    lines = block.splitlines()
    header = []
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        if lines[index].strip():
            header.append(lines[index].rstrip())
        index += 1
    if index + 1 >= len(lines) or not lines[index + 1].startswith("---"):
        raise Unparsed(f"{name}: no column header in the path of {lines[0]}")
    columns = lines[index:index + 2]
    fields = {}
    for line in header:
        key, _, value = line.partition(": ")
        if key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            fields[key] = value
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise Unparsed(f"{name}: no {key} line in the path of {lines[0]}")

    arrival = []
    required = []
    tail = []
    part = arrival
    for line in lines[index + 2:]:
        if part is tail:
            tail.append(line.rstrip())
            if "slack (" in line:
                break
            continue
        if not line.strip():
            continue
        row = parse_row(line)
        if row is None:
            raise Unparsed(f"{name}: unreadable line in the path to {fields['Endpoint']}: {line.strip()}")
        part.append(row)
        if row["text"] == "data arrival time" and part is arrival:
            part = required
        elif row["text"] == "data required time" and part is required:
            part = tail
    slack_line = tail[-1] if tail else ""
    match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", slack_line)
    if not arrival or not required or not match:
        raise Unparsed(f"{name}: the path to {fields['Endpoint']} has no arrival, required time or slack")

    return {
        "report": name, "header": header, "columns": columns, "arrival": arrival, "required": required,
        "tail": tail, "slack": float(match[1]), "start": fields["Startpoint"].split()[0],
        "end": fields["Endpoint"].split()[0], "group": fields["Path Group"], "type": fields["Path Type"],
        "end_pin": arrival[-2]["pin"] if len(arrival) > 1 else None,
    }


def data_start(path):
    rows = path["arrival"]
    for index, row in enumerate(rows):
        if row["text"] == "input external delay":
            return index
        # the clock pin of a register or macro closes the launch clock
        if on_instance(row, path["start"]):
            following = rows[index + 1] if index + 1 < len(rows) else None
            return index + 1 if following is not None and on_instance(following, path["start"]) else index
    raise Unparsed(f"{path['report']}: the path from {path['start']} never names its startpoint")


def capture_pin(path):
    for index, row in enumerate(path["required"]):
        if on_instance(row, path["end"]) or row["text"] == "output external delay":
            return index
    return None


# excerpt lines

def gap(rows, before):
    delay = rows[-1]["time"] - before
    return " " * 26 + f"{delay:10.4f}" + " " * 13 + f"({len(rows)} {'line' if len(rows) == 1 else 'lines'} left out)"


def clock_lines(rows):
    # the edge, the clock gates and the register's clock pin show where launch and capture clocks part
    kept = [index for index, row in enumerate(rows)
            if index in (0, len(rows) - 1) or (row["pin"] or "").endswith("/GCLK")]
    lines = []
    for previous, index in zip([None] + kept, kept):
        if previous is not None and index - previous > 1:
            lines.append(gap(rows[previous + 1:index], rows[previous]["time"]))
        lines.append(rows[index]["line"])
    return lines


def data_lines(rows, before):
    total = rows[-1]["time"] - before
    head = 2 if rows[0]["text"] == "input external delay" else 1
    kept = set(range(head)) | {len(rows) - 1}
    shown = sum(rows[index]["delay"] or 0.0 for index in kept)
    middle = sorted(range(head, len(rows) - 1), key=lambda index: -(rows[index]["delay"] or 0.0))
    for index in middle:
        if shown >= DATA_SHARE_SHOWN * total or len(kept) >= DATA_LINES_KEPT + head + 1:
            break
        kept.add(index)
        shown += rows[index]["delay"] or 0.0

    lines = []
    skipped = []
    for index, row in enumerate(rows):
        if index in kept:
            if skipped:
                lines.append(gap(skipped, skipped_before))
                skipped = []
            lines.append(row["line"])
        else:
            if not skipped:
                skipped_before = rows[index - 1]["time"]
            skipped.append(row)
    return lines, shown, total


def path_excerpt(path):
    arrival = path["arrival"]
    start = data_start(path)
    launch = arrival[:start]
    data = arrival[start:-1]
    if not data:
        raise Unparsed(f"{path['report']}: the path to {path['end']} has no data lines")
    before = launch[-1]["time"] if launch else 0.0
    shown_data, shown, total = data_lines(data, before)

    required = path["required"]
    capture = capture_pin(path)
    if capture is None:
        capture_rows = [row["line"] for row in required]
        capture_latency = None
    else:
        capture_rows = clock_lines(required[:capture + 1]) + [row["line"] for row in required[capture + 1:]]
        capture_latency = required[capture]["time"] - required[0]["time"]

    lines = path["header"] + [""] + path["columns"] + clock_lines(launch) + shown_data + [arrival[-1]["line"], ""]
    lines += capture_rows + path["tail"]

    figures = [f"slack {path['slack']:+.4f} ns", f"data path {total:.4f} ns in {len(data)} lines"]
    if launch and launch[0]["text"].startswith("clock "):
        figures.append(f"launch clock {launch[-1]['time'] - launch[0]['time']:.4f} ns")
    if capture_latency is not None:
        figures.append(f"capture clock {capture_latency:.4f} ns")
    figures.append(f"lines shown carry {shown:.4f} ns of the data path")
    return lines, ", ".join(figures)


# sta.tsv

def slack_rows(text, name):
    rows = []
    worst = {}
    for line in text.splitlines():
        words = line.split("\t")
        if words[0] == "slack" and len(words) >= 7:
            try:
                rows.append({"side": words[1], "role": words[2], "slack": float(words[4]), "end": words[5],
                             "start": words[6]})
            except ValueError:
                raise Unparsed(f"{name}: unreadable slack row: {line}")
        elif words[0] == "worst" and len(words) >= 3:
            worst[words[1]] = float(words[2])
    if not rows or set(worst) != {"max", "min"}:
        raise Unparsed(f"{name}: no endpoint slack or no worst slack")
    return rows, worst


def slack_table(rows):
    width = max(len(row["end"]) for row in rows)
    lines = [f"{'Slack':>9}  {'Endpoint':<{width}}  Startpoint"]
    lines += [f"{row['slack']:9.4f}  {row['end']:<{width}}  {row['start']}" for row in rows]
    return lines


# output

def block(lines):
    return ["::", ""] + ["   " + line if line else "" for line in lines] + [""]


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def worst_path(folder, mode, corner, check, tables):
    name = report_name("timing", mode, corner, f"{check}.rpt")
    paths = split_paths(read(folder, "timing", mode, corner, f"{check}.rpt"), name)
    worst = min(paths, key=lambda path: path["slack"])
    _, sign_off_worst = tables(mode, corner)
    side = "max" if check == "setup" else "min"
    if abs(worst["slack"] - sign_off_worst[side]) > SLACK_TOLERANCE:
        raise Unparsed(f"{name}: its worst path ({worst['slack']:+.4f} ns) is not the worst slack of sta.tsv "
                       f"({sign_off_worst[side]:+.4f} ns)")
    return name, paths, worst


def is_macro_pin(pin):
    return pin is not None and "u_macro/" in pin


def macro_path(folder, corner, check, tables):
    name, paths, _ = worst_path(folder, "func", corner, check, tables)
    rows, _ = tables("func", corner)
    role = "setup" if check == "setup" else "hold"
    macro_rows = sorted((row for row in rows if row["role"] == role and is_macro_pin(row["end"])),
                        key=lambda row: row["slack"])
    if not macro_rows:
        raise Unparsed(f"timing/func/{corner}/sta.tsv lists no {role} slack at an SRAM pin")
    lines = []
    found = [path for path in paths if is_macro_pin(path["end_pin"])]
    tsv = report_name("timing", "func", corner, "sta.tsv")
    if found:
        path = min(found, key=lambda path: path["slack"])
        excerpt, figures = path_excerpt(path)
        lines += [f"From {name}, where the worst path at an SRAM pin ends at ``{path['end_pin']}``: {figures}.", ""]
        lines += block(excerpt)
        if path["end_pin"] != macro_rows[0]["end"]:
            lines += [f"Note that sta.tsv has a worse {role} slack at an SRAM pin than the report shows "
                      f"({macro_rows[0]['slack']:+.4f} ns at ``{macro_rows[0]['end']}``).", ""]
        return lines

    count = len({path["group"] for path in paths})
    lines += [f"{name} holds the worst {len(paths)} paths of its {count} path groups, and none of them ends at an "
              f"SRAM pin. The worst {role} slacks at SRAM pins are those of {tsv}, which gives each endpoint's slack "
              f"and startpoint but no path:", ""]
    lines += block(slack_table(macro_rows[:MACRO_ROWS]))

    # the same endpoint's whole path may stand in the report of another corner
    for other in CORNERS:
        if other == corner:
            continue
        other_name, other_paths, _ = worst_path(folder, "func", other, check, tables)
        same = [path for path in other_paths if path["end_pin"] == macro_rows[0]["end"]]
        if same:
            excerpt, figures = path_excerpt(same[0])
            lines += [f"The path to the same pin is whole in {other_name}, at {other}: {figures}.", ""]
            lines += block(excerpt)
            break
    return lines


def slew_head(folder, mode, corner):
    name = report_name("timing", mode, corner, "max_slew.rpt")
    text = read(folder, "timing", mode, corner, "max_slew.rpt")
    sections = re.split(r"(?m)^(?=max slew\s*$)", text)
    sections = [part.rstrip().splitlines() for part in sections if part.startswith("max slew")]
    if not sections:
        raise Unparsed(f"{name} has no max slew section")
    lines = []
    for part in sections:
        rows = [line for line in part if re.search(r"\((MET|VIOLATED)\)\s*$", line)]
        if not rows:
            raise Unparsed(f"{name}: a max slew section without a pin")
        head = part[:part.index(rows[0])]
        lines += head + rows[:SLEW_ROWS]
        if len(rows) > SLEW_ROWS:
            lines.append(f"({len(rows) - SLEW_ROWS} more pins)")
        lines.append("")
    return name, len(sections), lines[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("commit")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Worst path excerpts", help="the run record's title")
    arguments = parser.parse_args()
    folder = arguments.signoff_out
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        raise Unparsed(f"{arguments.commit!r} is not a commit hash")

    loaded = {}

    def tables(mode, corner):
        if (mode, corner) not in loaded:
            name = report_name("timing", mode, corner, "sta.tsv")
            loaded[mode, corner] = slack_rows(read(folder, "timing", mode, corner, "sta.tsv"), name)
        return loaded[mode, corner]

    try:
        summary = json.loads(read(folder, "report.json"))
        version = summary["version"]
        verdict = summary["verdict"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Unparsed(f"report.json: {error}")

    title = arguments.title
    lines = [title, "=" * len(title), ""]
    lines += [f"This file is generated by scripts/worst_paths.py from the sign-off output of commit "
              f"{arguments.commit} (sign-off {version}, verdict {verdict}). Each path is cut to its clock edges and gates, "
              f"its start and end, the slack and the data lines that carry most of its delay. A line in parentheses "
              f"stands for the lines left out, with their delay. Report names are relative to the sign-off output.",
              ""]

    for title, mode, corner, check in (("Setup, func", "func", SLOW, "setup"), ("Hold, func", "func", FAST, "hold"),
                                       ("Setup, shift", "shift", SLOW, "setup"), ("Hold, shift", "shift", FAST, "hold")):
        name, paths, worst = worst_path(folder, mode, corner, check, tables)
        excerpt, figures = path_excerpt(worst)
        lines += section(f"{title}, {corner}")
        lines += [f"From {name}, worst of {len(paths)} paths: {figures}.", ""]
        lines += block(excerpt)

    lines += section(f"Setup at an SRAM pin, func, {SLOW}")
    lines += macro_path(folder, SLOW, "setup", tables)
    lines += section(f"Hold at an SRAM pin, func, {FAST}")
    lines += macro_path(folder, FAST, "hold", tables)

    name, count, excerpt = slew_head(folder, "func", SLOW)
    lines += section(f"Max slew, func, {SLOW}")
    lines += [f"The head of {name}, whose {count} sections are the worst pin and then every pin over its limit.", ""]
    lines += block(excerpt)

    text = "\n".join(lines).rstrip() + "\n"
    temporary = arguments.output + ".new"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, arguments.output)
    print(f"wrote {arguments.output}: {len(text.splitlines())} lines from {folder}, commit {arguments.commit}")


if __name__ == "__main__":
    try:
        main()
    except MissingInput as error:
        print(f"worst paths: cannot run, {error}", file=sys.stderr)
        sys.exit(2)
    except Unparsed as error:
        print(f"worst paths: {error}", file=sys.stderr)
        sys.exit(1)
