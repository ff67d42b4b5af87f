import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import figure, load_layout, main_guard, net_shapes, placed_box, verdict

CHECK = "macro_pins"


def main():
    design, block, settings = load_layout(sys.argv[1])
    failures = []
    pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            mterm = iterm.getMTerm()
            if net is None or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            boxes = []
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    boxes.append((box.getTechLayer().getName(),) + placed_box(inst, box))
            shapes = list(net_shapes(net))
            reached = any(layer == name and x0 < sx1 and x1 > sx0 and y0 < sy1 and y1 > sy0
                          for layer, x0, y0, x1, y1 in boxes for name, sx0, sy0, sx1, sy1, _ in shapes)
            if not reached:
                failures.append(f"{inst.getName()}/{mterm.getName()} on net {net.getName()} has no routed shape on its pin")
    if pins == 0:
        failures.append("no macro pin on a net")
    figure("macro_pins", pins)
    figure("macro_pins_unreached", len(failures))
    verdict(CHECK, failures)


if __name__ == "__main__":
    main_guard(CHECK, main)
