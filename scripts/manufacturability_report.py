import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import rst_table, tcl_settings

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


def outcome(result, reported=False):
    if not result["ran"]:
        return "not measured"
    if reported:
        return "reported"
    return "met" if result["status"] == 0 else "missed"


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

    settings = tcl_settings(["signal_layers", "clock_layers", "reserved_layer", "reserved_origin", "reserved_pitch",
                             "reserved_width", "reserved_macro_gap", "padding_min_signal_pins", "padding_sites",
                             "utilization"])
    missing = []

    def number(check, name):
        figures = results[check]["figures"]
        if name not in figures:
            missing.append(f"{check}.{name}")
            return float("nan")
        return float(figures[name])

    def length(check, name):
        return f"{number(check, name):,.0f} um"

    def count(check, name):
        return f"{number(check, name):,.0f}"

    def share(check, name):
        return f"{number(check, name):.1f}%"

    least = settings["padding_min_signal_pins"]
    core = number("reserved_tracks", "reserved_track_core_um")
    footprints = number("reserved_tracks", "reserved_track_macro_um")
    free = number("reserved_tracks", "reserved_track_free_um")
    rows = [("Rule", "Target", "Figure", "Verdict")]
    rows.append((f"Block wires, vias and pins on reserved {settings['reserved_layer']} tracks outside the macros", "none",
                 f"{count('reserved_tracks', 'reserved_track_shapes')} shapes, "
                 f"{number('reserved_tracks', 'reserved_track_wire_um'):.3f} um",
                 outcome(results["reserved_tracks"])))
    rows.append(("Free reserved-track length, macro footprints counted as taken", "reported",
                 f"{free:,.0f} of {core:,.0f} um ({share('reserved_tracks', 'reserved_track_free_core_pct')})",
                 outcome(results["reserved_tracks"], True)))
    rows.append(("Free reserved-track length outside the macro footprints", "reported",
                 f"{free:,.0f} of {core - footprints:,.0f} um "
                 f"({number('reserved_tracks', 'reserved_track_free_outside_macros_pct'):.3f}%)",
                 outcome(results["reserved_tracks"], True)))
    rows.append(("Used SRAM met4 pins on reserved tracks", "reported",
                 f"{count('reserved_tracks', 'reserved_track_sram_pins')} pins, "
                 f"{number('reserved_tracks', 'reserved_track_sram_pin_um'):.1f} um",
                 outcome(results["reserved_tracks"], True)))
    layers = settings["clock_layers"].split("-")
    lower = "met1/met2"
    rows.append((f"Clock nets above the leaf level on {layers[0]} and {layers[-1]}: connected {lower} pieces over 10 um",
                 "none",
                 f"{count('clock_layers', 'clock_trunk_long_access_pieces')} pieces, longest "
                 f"{number('clock_layers', 'clock_trunk_longest_access_um'):.1f} um",
                 outcome(results["clock_layers"])))
    rows.append((f"Clock trunk {lower} wire for pin access", "reported",
                 f"{length('clock_layers', 'clock_trunk_access_um')} in "
                 f"{count('clock_layers', 'clock_trunk_access_pieces')} pieces",
                 outcome(results["clock_layers"], True)))
    rows.append((f"Clock trunk on {layers[0]} and {layers[-1]}", "95% at least",
                 f"{share('clock_layers', 'clock_trunk_layer_share_pct')} of {length('clock_layers', 'clock_trunk_um')}",
                 outcome(results["clock_layers"])))
    rows.append((f"Cells with {least} or more signal pins", "reported",
                 f"{count('padding', 'padding_cells')} cells", outcome(results["padding"], True)))
    rows.append((f"Cells with {least} or more signal pins without their padding", "none",
                 f"{count('padding', 'padding_missing')} cells", outcome(results["padding"])))
    target = 100.0 * float(settings["utilization"])
    rows.append(("Starting utilization", f"{target:.0f}%, within 1 point",
                 share("utilization_start", "utilization_start_pct"), outcome(results["utilization_start"])))
    rows.append(("Final utilization", "reported",
                 share("utilization_final", "utilization_final_pct"), outcome(results["utilization_final"], True)))

    def per_layer(check, pattern, label):
        parts = []
        for name, figure in results[check]["figures"].items():
            match = re.match(pattern, name)
            if match and float(figure) > 0:
                parts.append(f"{match.group(1)} {float(figure):,.0f} um")
        if not parts:
            missing.append(f"{check}.{label}")
        return ", ".join(parts)

    trunk_layers = per_layer("clock_layers", r"clock_trunk_(li1|met\d)_um$", "clock_trunk_LAYER_um")
    signal_layers = per_layer("reserved_tracks", r"signal_wire_(\w+?)_um$", "signal_wire_LAYER_um")
    signal_range = settings["signal_layers"].split("-")
    gap = float(settings["reserved_macro_gap"])
    text = ["Manufacturability report", "========================", "",
            f"The routed block ``{os.path.basename(final)}`` is measured against the product's manufacturability rules, "
            f"and the starting utilization on ``{os.path.basename(start)}``. "
            "The macros obstruct met1 to met4 over their whole area, so the reserved tracks over their footprints are "
            "never free, and the free length is given both over the whole core and outside the footprints.",
            "", rst_table(rows), "",
            f"The clock trunk runs on {trunk_layers}. Signal wires run on {signal_layers}.", ""]
    if number("reserved_tracks", "reserved_track_sram_access_shapes") > 0:
        text += [f"The router reaches the SRAM pins with {count('reserved_tracks', 'reserved_track_sram_access_shapes')} "
                 f"shapes on reserved tracks inside the footprints, "
                 f"{number('reserved_tracks', 'reserved_track_sram_access_um'):.1f} um in all.", ""]
    text += ["How the flow applies the rules", "------------------------------", "",
             "The setup script of every stage after synthesis applies the rules to the kit that is installed "
             "when the stage runs, with the values of the flow settings below.", "",
             rst_table([("Rule", "Applied as"),
                    ("Routing layers",
                     f"signal nets on {signal_range[0]} to {signal_range[-1]}, set once the routing tracks exist"),
                    ("Clock layers", f"clock nets above the leaf level on {layers[0]} and {layers[-1]}, in global and detailed "
                                     "routing and in the ECO, each trunk net with the range of its own"),
                    ("Reserved tracks",
                     f"{float(settings['reserved_width']):.2f} um wide {settings['reserved_layer']} obstructions centred "
                     f"at x = {float(settings['reserved_origin']):.2f} + {float(settings['reserved_pitch']):.2f} k um, "
                     f"ending {gap:.2f} um above and below each macro. The layout holds "
                     f"{count('reserved_tracks', 'reserved_track_obstructions')} of them, "
                     f"{length('reserved_tracks', 'reserved_track_obstruction_um')} in all"),
                    ("Padding",
                     f"{settings['padding_sites']} site on each side of every core master with {least} or more signal "
                     f"pins, counted over the libraries read. "
                     f"{count('padding', 'padding_masters')} masters of the installed kit qualify")]), "",
             "This report is generated by ``scripts/manufacturability_report.py``.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as file:
        file.write("\n".join(text))
    print(f"wrote {arguments.output}")
    unmeasured = [name for name, result in results.items() if not result["ran"]]
    if unmeasured or missing:
        print(f"CHECK manufacturability_report FAIL: not measured: {' '.join(unmeasured + missing)}")
        sys.exit(1)
    print("CHECK manufacturability_report PASS")


main()
