import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-threads", "4", "-python", "-exit"]


def run(name, command, logs, verdicts):
    log_path = os.path.join(logs, f"{name}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    figures = {}
    lines = []
    with open(log_path) as log:
        for line in log:
            if re.match(r"(FIGURE|MISS|CHECK) ", line):
                lines.append(line.rstrip())
            match = re.match(r"FIGURE (\S+) (\S+)$", line)
            if match:
                figures[match.group(1)] = match.group(2)
    for line in lines:
        print(line)
    ran = any(re.match(r"CHECK \S+ (PASS|FAIL)$", line) for line in lines)
    verdicts.write(f"{name} {'PASS' if status == 0 else 'FAIL'}\n")
    return {"status": status, "ran": ran, "figures": figures}


def value(result, name, unit=""):
    if name not in result["figures"]:
        raise KeyError(name)
    number = float(result["figures"][name])
    text = f"{number:,.0f}" if unit in ("um", "") and abs(number) >= 100 else f"{number:g}"
    return f"{text} {unit}".strip()


def outcome(result, reported=False):
    if not result["ran"]:
        return "not measured"
    if reported:
        return "reported"
    return "met" if result["status"] == 0 else "missed"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the first placement")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--verdicts", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)
    start = os.path.abspath(arguments.start)
    final = os.path.abspath(arguments.final)

    with open(arguments.verdicts, "a") as verdicts:
        results = {
            "utilization_start": run("utilization_start", OPENROAD + ["scripts/check_utilization.py", "start", start], arguments.logs, verdicts),
            "utilization_final": run("utilization_final", OPENROAD + ["scripts/check_utilization.py", "final", final], arguments.logs, verdicts),
            "reserved_tracks": run("reserved_tracks", OPENROAD + ["scripts/check_reserved_tracks.py", final], arguments.logs, verdicts),
            "clock_layers": run("clock_layers", OPENROAD + ["scripts/check_clock_layers.py", final], arguments.logs, verdicts),
            "padding": run("padding", OPENROAD + ["scripts/check_padding.py", final], arguments.logs, verdicts),
        }

    def cell(name, build, reported=False):
        result = results[name]
        try:
            return build(result), outcome(result, reported)
        except KeyError:
            return "no figure", "not measured"

    tracks = results["reserved_tracks"]
    rows = [("Rule", "Target", "Measured", "Result")]
    rows.append(("Block shapes on reserved met4 tracks", "none",
                 *cell("reserved_tracks", lambda r: f"{value(r, 'reserved_track_shapes')} shapes, "
                                                     f"{value(r, 'reserved_track_wire_um', 'um')}")))
    rows.append(("Free reserved-track length over the core", "reported",
                 *cell("reserved_tracks", lambda r: f"{value(r, 'reserved_track_free_um', 'um')} of "
                                                     f"{value(r, 'reserved_track_core_um', 'um')} "
                                                     f"({float(r['figures']['reserved_track_free_core_pct']):.1f}%)", True)))
    rows.append(("Free reserved-track length outside the macros", "reported",
                 *cell("reserved_tracks", lambda r: f"{float(r['figures']['reserved_track_free_outside_macros_pct']):.1f}% of "
                                                     f"{float(r['figures']['reserved_track_core_um']) - float(r['figures']['reserved_track_macro_um']):,.0f} um", True)))
    rows.append(("SRAM met4 pins on reserved tracks", "listed miss",
                 *cell("reserved_tracks", lambda r: f"{value(r, 'reserved_track_sram_pins')} pins, "
                                                     f"{value(r, 'reserved_track_sram_pin_um', 'um')}", True)))
    rows.append(("Clock trunk on met3 and met4", "95% at least",
                 *cell("clock_layers", lambda r: f"{float(r['figures']['clock_trunk_layer_share_pct']):.1f}% of "
                                                  f"{value(r, 'clock_trunk_um', 'um')}")))
    rows.append(("Cells missing their padding", "none",
                 *cell("padding", lambda r: f"{value(r, 'padding_missing')} of {value(r, 'padding_cells')} padded cells")))
    rows.append(("Starting utilization", "45%, within 1 point",
                 *cell("utilization_start", lambda r: f"{float(r['figures']['utilization_start_pct']):.1f}%")))
    rows.append(("Final utilization", "reported",
                 *cell("utilization_final", lambda r: f"{float(r['figures']['utilization_final_pct']):.1f}%", True)))

    layers = []
    for name, figure in sorted(results["clock_layers"]["figures"].items()):
        match = re.match(r"clock_trunk_(\w+?)_um$", name)
        if match and float(figure) > 0:
            layers.append(f"{match.group(1)} {float(figure):,.0f} um")

    text = ["Manufacturability report", "========================", "",
            f"The routed block ``{os.path.basename(final)}`` is measured against the product's manufacturability rules, "
            f"and the starting utilization on ``{os.path.basename(start)}``. "
            "The free reserved-track length counts the macro footprints as taken, because the macros obstruct met1 to met4 "
            "over their whole area. The SRAM pins on reserved tracks are the macros' own met4 pins that the block connects to.",
            "", table(rows), ""]
    if layers:
        text += [f"The clock trunk runs on {', '.join(layers)}.", ""]
    if tracks["figures"].get("reserved_track_sram_access_shapes", "0") != "0":
        text += [f"The router reaches the SRAM pins with {tracks['figures']['reserved_track_sram_access_shapes']} "
                 f"shapes on reserved tracks inside the footprints.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as file:
        file.write("\n".join(text))
    print(f"wrote {arguments.output}")
    unmeasured = [name for name, result in results.items() if not result["ran"]]
    if unmeasured:
        print(f"CHECK manufacturability_report FAIL: not measured: {' '.join(unmeasured)}")
        sys.exit(1)
    print("CHECK manufacturability_report PASS")


main()
