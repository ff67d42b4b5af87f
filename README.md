# Kidwelly-SDE

Kidwelly-SDE is the scanline stereo disparity estimator of a stereo TV depth-adjust chip. It takes the left and right luma of a 960-column image, one pixel pair per cycle, computes a 3x3 census of each view, matches the views along each scanline by dynamic programming over 64 disparity levels, and traces the best path back to emit a signed disparity and an occlusion flag per column. It is one flat block, `kidwelly_sde`, on sky130hd at 81 MHz, with ten 512x32 SRAM macros in an L-shaped outline under extra manufacturability rules.

![layout](doc/layout.png)

**Status: SIGNOFF PASS, with one listed miss of the project's own checks.** The sign-off command gives `SIGNOFF PASS` (30 checks, both modes, every corner) on the layout of commit 8a6e3c9, built by `make signoff`. The project's own checks pass except the reserved-track check, which finds 53.3 um of block met4 on reserved tracks at the SRAM pin edges; it is a listed miss in `signoff/pending`, since no macro offset or obstruction avoids it (run record "Reserved-track gap at the SRAM pin edges"), and `make signoff` exits non-zero while it stands. The figures below come from that run (run record "Sign-off pass").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 cycle per column | 1.000 | testbench workload |
| Output latency | at most 48 cycles | 46 | testbench workload |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.227 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.106 ns | sign-off |
| Starting utilization | 45% | 44.997% | own check, floorplan |
| Cells after synthesis | about 35,000 (64 levels) | 27,992 | sign-off size |
| core_clk insertion delay, ss | 3.5 ns within 0.1 ns | 3.471 ns | own check on sign-off's SPEF |
| core_clk skew, ss | at most 0.6 ns | 0.440 ns | own check on sign-off's SPEF |
| Clock trunk on met3 and met4 | at least 95% | 95.36% | own check |
| Block wires on reserved met4 tracks | none | 53.3 um in 208 shapes, all at SRAM pin edges | own check, listed miss |
| Cells missing their padding | none | 0 | own check |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | 0.06% | sign-off ir |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/kidwelly_sde.toml` |

With 64 disparity levels, the most the specification allows, synthesis gives 27,992 cells against the estimate of about 35,000.

The RTL is frozen at commit a419a25 with 64 disparity levels; the specification (RTL freeze) states the outline that 45% starting utilization gives for it.

Every macro path is timed with the SRAM's typical-only view plus a 10% derate, so macro timing at the slow corner is an estimate.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes, manufacturability report |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script, versions |
| `tests/cases/` | inputs that the project's own checks must fail or pass |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Icarus Verilog and the sky130A PDK with its SRAM macros. Sign-off is the machine's `signoff` command; only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the landing test: function sign-off checks (lock, design, bench, coverage, mutants), four-state simulation, the own checks on their test inputs, synthesis through placement with the equivalence proof, the early sign-off and the placed-design checks |
| `make timing` | synthesis through detailed placement and the placed timing report |
| `make handoff` | the hand-off folder for the chip top, with the abstract checked (integration notes, Hand-off files) |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run and the own checks |
| `make model-check` | the timing views of each corner compared with the block's own timing, port by port |
| `make outline` | the outline's vertices from the final DEF, for the integration notes |
| `make -f tools/sim.mk tb-run` | every testbench run in Verilator |

The test command is `bash .ci/run`, which installs what it uses and calls `make ci`.
