# Kidwelly-SDE

Kidwelly-SDE is the scanline stereo disparity estimator of a stereo TV depth-adjust chip. It takes the left and right luma of a 960-column image, one pixel pair per cycle, computes a 3x3 census of each view, matches the views along each scanline by dynamic programming over 64 disparity levels, and traces the best path back to emit a signed disparity and an occlusion flag per column. It is one flat block, `kidwelly_sde`, on sky130hd at 81 MHz, with ten 512x32 SRAM macros in an L-shaped outline under extra manufacturability rules.

![layout](doc/layout.png)

**Status: signed off, release 1.1 (commit a4c884a, tag `release-1.1`).** `make signoff` from a clean clone of commit a4c884a gave `SIGNOFF PASS` from the sign-off command (29 checks passed, 5 not applicable; both modes, ss, tt and ff), and all ten of the project's own checks passed. `signoff run signoff/kidwelly_sde.toml --release` on the same build also gave `SIGNOFF PASS`. Release 1.1 keeps every clock net above the leaf level on met3 and met4, with met1 and met2 only for pin access, and drives every SRAM input from a buffer beside its pin within a 0.3 ns slew bound (run record "Clock layers and SRAM input slew"). The figures below come from that run (run record "Release 1.1"), which repeated those of commit 7e73d31 exactly. The release notes (doc/release_notes.rst) list what each release contains and what stays open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 cycle per column | 1.000 | testbench workload |
| Output latency | at most 48 cycles | 46 | testbench workload |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.055 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.081 ns | sign-off |
| Starting utilization | 45% | 44.984% | own check, floorplan |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 | sign-off |
| Cells after synthesis | about 35,000 (64 levels) | 27,992 | sign-off size |
| core_clk insertion delay, ss | 3.5 ns within 0.1 ns | 3.580 ns | own check on sign-off's SPEF |
| core_clk skew, ss | at most 0.6 ns | 0.486 ns | own check on sign-off's SPEF |
| Clock nets above the leaf level: met1/met2 pieces over 10 um | none | 0 (longest 2.5 um) | own check |
| Clock trunk on met3 and met4 | at least 95% | 99.48% | own check |
| SRAM input slew, ss, all 590 inputs | at most 0.3 ns | 0.133 ns | own check on sign-off's SPEF and reports |
| Block wires on reserved met4 tracks | none | 0 | own check |
| Cells missing their padding | none | 0 | own check |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | 0.02% VDD, 0.32% VSS | sign-off ir |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/kidwelly_sde.toml` |

Open weaknesses: the core_clk insertion of 3.580 ns lies 0.020 ns inside its limit, because the ECO chooses the root delay before its own edits are routed (specification, Clock tree). Sign-off's max-slew report lists only the SRAM address pins, against the view's 0.04 ns, so the 0.3 ns bound on every SRAM input is judged by the project's own check; an SDC cannot carry a slew limit on pins. Sign-off's IR run adds the 8 mW of the target to each SRAM's own Liberty power, so each SRAM draws about 12.5 mW in it. The hand-off abstract's reserved-track openings are one track wide, which OpenROAD's own global router cannot use (integration notes, Abstract).

With 64 disparity levels, the most the specification allows, synthesis gives 27,992 cells against the estimate of about 35,000.

The RTL is frozen at commit a419a25 with 64 disparity levels; the specification (RTL freeze) states the outline that 45% starting utilization gives for it.

Every macro path is timed with the SRAM's typical-only view plus a 10% derate, so macro timing at the slow corner is an estimate.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes, manufacturability report, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and locked limits |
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
| `make handoff` | the hand-off folder for the chip top, with the abstract and the integration notes' outline checked (integration notes, Hand-off files) |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run and the own checks |
| `make model-check` | the timing views of each corner compared with the block's own timing, port by port |
| `make outline OUTLINE_RUN=<commit>` | the outline's paragraph and vertices written into the integration notes from the final DEF of the sign-off run of that commit |
| `make worst-paths RUN_COMMIT=<commit>` | excerpts of the worst paths in sign-off's timing and slew reports under `SIGNOFF_OUT` (by default `build/signoff/full`), for the run records |
| `make macro-edge-trial` | the routing trial of one turned SRAM in both orientations of a pointer pair |
| `make abstract-trial` | the routing trial of the hand-off abstract in a top of the block's size |
| `make -f tools/sim.mk tb-run` | every testbench run in Verilator |

The test command is `bash .ci/run`, which installs what it uses and calls `make ci`.
