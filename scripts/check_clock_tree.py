import json
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import ROOT, clock_network, clock_ports, figure, load_layout, main_guard, tcl_runner, verdict

CHECK = "clock_tree"
# clock: lowest and highest mean insertion delay and the largest skew, in ns; a block's setting may give a narrower
# insertion window (--window LOW HIGH)
TARGETS = {"core_clk": (3.4, 3.6, 0.6)}
SRAM_KIT_LIB = "{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"


def main():
    from openroad import Timing

    start = os.getcwd()
    arguments = sys.argv[1:]
    if "--window" in arguments:
        at = arguments.index("--window")
        low, high = (float(value) for value in arguments[at + 1:at + 3])
        if not low < high:
            raise ValueError(f"empty insertion window {low} to {high} ns")
        TARGETS["core_clk"] = (low, high, TARGETS["core_clk"][2])
        del arguments[at:at + 3]
    sys.argv[1:] = arguments
    def_path = sys.argv[1]
    spef = os.path.abspath(sys.argv[2]) if len(sys.argv) > 2 and sys.argv[2] else None
    design, block, settings = load_layout(def_path)

    tcl = tcl_runner(design)

    sram_lib = settings["sram_lib"]
    if not os.path.isfile(sram_lib):
        sram_lib = SRAM_KIT_LIB.format(pdk=os.environ["PDK_ROOT"], name=settings["sram_master"])
    tcl(f"read_liberty {settings['slow_lib']}")
    tcl(f"read_liberty {sram_lib}")
    if len(sys.argv) > 3:
        sdc = os.path.abspath(os.path.join(start, sys.argv[3]))
    else:
        with open(os.path.join(ROOT, "design.json")) as file:
            sdc = json.load(file)["flow"]["sdc"][0]
    tcl(f"read_sdc {sdc}")

    # parasitics: the given SPEF, else extracted from the routing, else estimated from the placement
    routed = any(net.getWire() is not None for net in block.getNets())
    if spef:
        if not os.path.isfile(spef):
            raise FileNotFoundError(spef)
        tcl(f"read_spef {spef}")
        source = "spef"
    elif routed:
        rules = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/rcx_patterns.rules")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {rules}")
        # the timer sees the extracted values only once they are read back from a SPEF
        with tempfile.TemporaryDirectory() as directory:
            tcl(f"write_spef {directory}/extracted.spef")
            tcl(f"read_spef {directory}/extracted.spef")
        source = "extracted"
    else:
        tcl(f"source {settings['rc_file']}")
        tcl("estimate_parasitics -placement")
        source = "placement"
    figure("clock_parasitics", source)

    tcl("set_propagated_clock [all_clocks]")
    timing = Timing(design)
    networks = {}
    derated = {}
    for port in clock_ports():
        if tcl(f"llength [get_clocks -quiet {port}]").strip() != "1":
            raise RuntimeError(f"the constraints define no clock {port}")
        networks[port] = clock_network(block, port)[1]
        derated[port] = [timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * 1e9 for iterm in networks[port]]

    # insertion delay and skew are judged without the on-chip variation derates that the constraints set
    tcl("unset_timing_derate")
    failures = []
    for port, sinks in networks.items():
        registers = []
        macros = []
        late = []
        others = 0
        for iterm, arrival_derated in zip(sinks, derated[port]):
            arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * 1e9
            if iterm.getInst().getMaster().isBlock():
                macros.append(arrival)
            elif iterm.getMTerm().getSigType() == "CLOCK":
                registers.append(arrival)
                late.append(arrival_derated)
            else:
                others += 1
        if not registers:
            raise RuntimeError(f"no register on {port}")
        if any(abs(arrival) > 1e6 for arrival in registers + late):
            raise RuntimeError(f"{port}: a register clock pin has no arrival")
        mean = sum(registers) / len(registers)
        skew = max(registers) - min(registers)
        figure(f"clock_{port}_registers", len(registers))
        figure(f"clock_{port}_insertion_ns", mean)
        figure(f"clock_{port}_min_ns", min(registers))
        figure(f"clock_{port}_max_ns", max(registers))
        figure(f"clock_{port}_skew_ns", skew)
        figure(f"clock_{port}_insertion_late_derated_ns", sum(late) / len(late))
        figure(f"clock_{port}_other_pins", others)
        if macros:
            figure(f"clock_{port}_macro_pins", len(macros))
            figure(f"clock_{port}_macro_insertion_ns", sum(macros) / len(macros))
        if port in TARGETS:
            low, high, most_skew = TARGETS[port]
            figure(f"clock_{port}_window_ns", f"{low:.3f} {high:.3f}")
            if not low <= mean <= high:
                failures.append(f"{port} insertion delay {mean:.3f} ns is not within {low:.3f} to {high:.3f} ns")
            if skew > most_skew:
                failures.append(f"{port} skew {skew:.3f} ns is over {most_skew} ns")
    missing = set(TARGETS) - set(clock_ports())
    if missing:
        raise RuntimeError(f"no clock port {' '.join(sorted(missing))}")
    verdict(CHECK, failures)


main_guard(CHECK, main)
