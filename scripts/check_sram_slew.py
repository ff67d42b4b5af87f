import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import ROOT, SRAM_KIT_LEF, cannot_run, figure, main_guard, tcl_settings, verdict

CHECK = "sram_slew"
NAMED = 20
SRAM_KIT_LIB = "{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
ROW = re.compile(r"^(?P<pin>\S+)\s+(?P<limit>-?\d+\.\d+)\s+(?P<slew>-?\d+\.\d+)\s+(?P<slack>-?\d+\.\d+)\s+"
                 r"\((?P<state>MET|VIOLATED)\)\s*$")


def macro_pins():
    master = tcl_settings(["sram_master"])["sram_master"]
    path = SRAM_KIT_LEF.format(pdk=os.environ["PDK_ROOT"], name=master)
    with open(path) as file:
        text = file.read()
    directions = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$\s*DIRECTION\s+(\w+)", text, re.MULTILINE))
    inputs = {pin for pin, direction in directions.items() if direction == "INPUT"}
    if not inputs:
        cannot_run(CHECK, f"no input pin in {path}")
    return inputs, set(directions)


def sram_bound():
    value = tcl_settings(["sram_input_slew"])["sram_input_slew"]
    try:
        return float(value)
    except ValueError:
        cannot_run(CHECK, f"the flow settings give the SRAM input bound as {value}, not a number")


def layout_slews(def_path, spef, inputs):
    # every SRAM input, including those that the report leaves out because they are within the Liberty's limit
    import json

    from check_common import load_layout, tcl_runner

    design, block, settings = load_layout(def_path)

    tcl = tcl_runner(design)

    if not os.path.isfile(spef):
        raise FileNotFoundError(spef)
    with open(os.path.join(ROOT, "design.json")) as file:
        sdc = os.path.join(ROOT, json.load(file)["flow"]["sdc"][0])
    sram_lib = SRAM_KIT_LIB.format(pdk=os.environ["PDK_ROOT"], name=settings["sram_master"])
    tcl(f"read_liberty {settings['slow_lib']}")
    tcl(f"read_liberty {sram_lib}")
    tcl(f"read_sdc {sdc}")
    tcl(f"read_spef {spef}")
    tcl("set_propagated_clock [all_clocks]")
    slews = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["sram_master"]:
            continue
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name not in inputs or iterm.getNet() is None:
                continue
            pin = f"{inst.getName()}/{name}"
            values = tcl(f"set pin [get_pins {{{pin}}}]; join [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]").strip("{}").split()
            slews[pin] = max(float(value) for value in values)
    if not slews:
        raise RuntimeError(f"no connected SRAM input in {def_path}")
    return slews


def report_label(path):
    parts = os.path.normpath(path).split(os.sep)
    if len(parts) >= 4 and parts[-4] == "timing":
        return f"{parts[-3]}_{parts[-2]}"
    return os.path.splitext(parts[-1])[0]


def read_report(path):
    # the first section holds the worst pin, the second every pin over its limit, and a pin within its
    # limit is in neither, so a report that cannot be read whole proves nothing
    if not os.path.isfile(path):
        cannot_run(CHECK, f"{path} is missing")
    with open(path) as file:
        text = file.read()
    sections = [part.splitlines()[1:] for part in re.split(r"(?m)^(?=max slew\s*$)", text) if part.startswith("max slew")]
    if not sections:
        cannot_run(CHECK, f"{path} has no max slew section")
    if len(sections) > 2:
        cannot_run(CHECK, f"{path} has {len(sections)} max slew sections, not one or two")
    tables = []
    for lines in sections:
        lines = [line for line in lines if line.strip()]
        if len(lines) < 3 or not lines[0].split()[:4] == ["Pin", "Limit", "Slew", "Slack"] or \
                not lines[1].startswith("---"):
            cannot_run(CHECK, f"{path}: a max slew section without its column header")
        rows = []
        for line in lines[2:]:
            match = ROW.match(line)
            if not match:
                cannot_run(CHECK, f"{path}: unreadable line: {line.strip()}")
            rows.append({"pin": match["pin"], "limit": float(match["limit"]), "slew": float(match["slew"]),
                         "state": match["state"]})
        tables.append(rows)

    worst = tables[0]
    if len(worst) != 1:
        cannot_run(CHECK, f"{path}: the worst-pin section lists {len(worst)} pins")
    if worst[0]["state"] == "VIOLATED" and len(tables) < 2:
        cannot_run(CHECK, f"{path}: the worst pin is over its limit, but the section of pins over their limits is missing")
    if worst[0]["state"] == "MET" and len(tables) > 1:
        cannot_run(CHECK, f"{path}: the worst pin is within its limit, yet other pins are listed over theirs")
    return tables[1] if len(tables) > 1 else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--layout", help="final DEF, to time every SRAM input on --spef as well")
    parser.add_argument("--spef", help="sign-off's parasitics at ss_100C_1v60")
    arguments = parser.parse_args()
    if bool(arguments.layout) != bool(arguments.spef):
        cannot_run(CHECK, "--layout and --spef go together")

    bound = sram_bound()
    inputs, known = macro_pins()

    # worst slew of each SRAM input pin over the reports
    pins = {}
    for path in arguments.reports:
        label = report_label(path)
        listed = 0
        for row in read_report(path):
            instance, _, pin = row["pin"].rpartition("/")
            if not re.search(r"(^|[./])u_macro$", instance):
                continue
            if pin not in known:
                cannot_run(CHECK, f"{path}: {row['pin']} is no pin of the SRAM's LEF")
            if pin not in inputs:
                continue
            # a pin whose slew lies between the bound and a looser limit would not be listed
            if row["limit"] > bound:
                cannot_run(CHECK, f"{path}: {row['pin']} is listed against {row['limit']:.3f} ns, "
                                  f"looser than the bound of {bound:.3f} ns")
            listed += 1
            entry = pins.setdefault(row["pin"], {"slew": 0.0, "limit": row["limit"], "reports": []})
            entry["slew"] = max(entry["slew"], row["slew"])
            if row["slew"] > bound:
                entry["reports"].append(label)
        if listed == 0:
            cannot_run(CHECK, f"{path} lists no SRAM input pin, so their slews are unknown")
        figure(f"sram_inputs_listed_{label}", listed)

    listed_total = len(pins)
    if arguments.layout:
        timed = layout_slews(arguments.layout, arguments.spef, inputs)
        # the report and this timing read the same parasitics, so a listed pin must agree with it
        for pin, entry in pins.items():
            if pin not in timed or abs(timed[pin] - entry["slew"]) > 0.002:
                cannot_run(CHECK, f"{pin}: the report gives {entry['slew']:.3f} ns, the timing of the layout "
                                  f"{timed.get(pin, float('nan')):.3f} ns")
        for pin, slew in timed.items():
            entry = pins.setdefault(pin, {"slew": slew, "limit": None, "reports": []})
            if slew > bound and "layout" not in entry["reports"]:
                entry["reports"].append("layout")
        figure("sram_inputs_timed", len(timed))

    over_limit = [pin for pin, entry in pins.items() if entry["limit"] is not None and entry["slew"] > entry["limit"]]
    over_bound = sorted((pin for pin, entry in pins.items() if entry["slew"] > bound), key=lambda pin: -pins[pin]["slew"])
    worst = max(pins, key=lambda pin: pins[pin]["slew"])
    figure("sram_input_limit_ns", max(entry["limit"] for entry in pins.values() if entry["limit"] is not None))
    figure("sram_input_bound_ns", bound)
    figure("sram_inputs_listed", listed_total)
    figure("sram_inputs_over_limit", len(over_limit))
    figure("sram_inputs_over_bound", len(over_bound))
    figure("sram_worst_input", worst)
    figure("sram_worst_input_slew_ns", pins[worst]["slew"])

    failures = [f"{pin} at {pins[pin]['slew']:.3f} ns, over {bound:.3f} ns ({', '.join(pins[pin]['reports'])})"
                for pin in over_bound[:NAMED]]
    if len(over_bound) > NAMED:
        failures.append(f"{len(over_bound) - NAMED} more SRAM input pins over {bound:.3f} ns")
    verdict(CHECK, failures)


if __name__ == "__main__":
    main_guard(CHECK, main)
