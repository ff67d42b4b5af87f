import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import is_fill, load_layout

netlist = os.path.abspath(sys.argv[2])
design, block, settings = load_layout(sys.argv[1])
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if is_fill(inst.getMaster()) or inst.getMaster().getType() == "CORE_WELLTAP"})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")
print(f"netlist {netlist} without {len(physical)} physical masters")
