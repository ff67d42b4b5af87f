import os
import re
import sys

# used met4 pins of the upright SRAM: spacing within each edge, and how many lie on a reserved track at each site offset
USED = re.compile(r"(din0|wmask0|dout1)\[\d+\]$|addr0\[[01]\]$|addr1\[[0178]\]$|clk1$")
SITE = 0.46
PITCH = 4.60
TRACK_WIDTH = 0.30


def main(lef_path):
    text = open(lef_path).read()
    pins = []
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        if not USED.match(name):
            continue
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d. ]+);", body):
            if layer == "met4":
                x0, y0, x1, y1 = map(float, rect.split())
                pins.append((name, x0, x1, "bottom" if y0 < 1.0 else "top"))
    if len(pins) != 75:
        print(f"FAIL: {len(pins)} used met4 pins, not 75")
        return 1
    for edge in ("bottom", "top"):
        centres = sorted((x0 + x1) / 2 for _, x0, x1, side in pins if side == edge)
        steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
        within = [step for step in steps if step < 20.0]
        print(f"{edge} edge: {len(centres)} pins, {min(within):.2f} to {max(within):.2f} um apart within a bus")
    counts = []
    for site in range(round(PITCH / SITE)):
        shift = site * SITE
        touched = 0
        for _, x0, x1, _ in pins:
            centre = PITCH * round((x0 + x1) / 2 / PITCH + shift / PITCH) - shift
            if x0 < centre + TRACK_WIDTH / 2 and x1 > centre - TRACK_WIDTH / 2:
                touched += 1
        counts.append(touched)
    print("pins on reserved tracks at each site offset: " + " ".join(str(count) for count in counts))
    print(f"fewest {min(counts)}, most {max(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")))
