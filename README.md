# Kidwelly-SDE

Kidwelly-SDE is the scanline stereo disparity estimator of a stereo TV depth-adjust chip. It takes the left and right luma of a 960-column image, one pixel pair per cycle, computes a 3x3 census of each view, matches the views along each scanline by dynamic programming over 64 disparity levels, and traces the best path back to emit a signed disparity and an occlusion flag per column. It is one flat block, `kidwelly_sde`, on sky130hd at 81 MHz, with ten 512x32 SRAM macros in an L-shaped outline under extra manufacturability rules. Its derivative `kidwelly_sde48` is the same function at 48 levels with eight SRAMs and a smaller L, built from the same sources with the define `KIDWELLY_SDE48`.

Two hard blocks are released. Release 1.4 of `kidwelly_sde` is a new layout of the main line that replaces release 1.3 at the chip top with no change there:

| Block | Release | Commit, tag | Status |
|---|---|---|---|
| `kidwelly_sde` (64 levels, 10 SRAMs) | 1.4 | 2635673, `release-1.4` | signed off, current |
| `kidwelly_sde48` (48 levels, 8 SRAMs) | 2.0 | a9cc52a, `release-2.0` | signed off, current |
| `kidwelly_sde` (64 levels, 10 SRAMs) | 1.3 | d3cd9ad, `release-1.3` | signed off, replaced by 1.4, still rebuilt and signed off |

The release notes (doc/release_notes.rst) list what each release contains and what stays open.

## kidwelly_sde, release 1.4

![release 1.4 layout](doc/layout_1_4.png)

**Status: signed off, release 1.4.** Release 1.4 lays out the main line at 64 levels afresh in release 1.1's outline, with release 1.3's pins, met5 straps and reserved tracks, renewed spares and a `core_clk` insertion inside a window of 3.45 to 3.55 ns (specification, Release 1.4). Its only change of function against release 1.3 is `REVISION` 0x0014. The layout of commit c5c0270 (final DEF SHA-256 `eddd47d2...`) gave `SIGNOFF PASS` in `signoff run signoff/kidwelly_sde_main.toml --record`, and all 13 own checks of release 1.3 passed on it (run record "Release 1.4, closure of the respin"). A clean clone of the release commit 2635673 rebuilt all five layouts with `make signoff`, releases 1.1, 1.2, 1.3 and 2.0 to the checksums of their run records and release 1.4 to the DEF above, each of the five configurations gave `SIGNOFF PASS`, every own check of the five layouts passed, and `signoff run signoff/kidwelly_sde_main.toml --release` gave `SIGNOFF PASS` (run record "Release 1.4"). The layout of commit c5c0270 is that of 2635673, since nothing that the flow reads changed between them. The figures below are those of the `--record` run of commit c5c0270, the own checks on its layout and the proofs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, output latency | 1 cycle per column, at most 48 cycles | 1.000, 46 | testbench workload |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, `func` and `shift` | no negative slack | +1.310 ns | sign-off slack |
| Hold, ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.108 ns | sign-off slack |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 (box 3,930.24 x 2,464.32 um, notch 1,731.44 x 1,379.04 um, as release 1.1) | sign-off goals |
| Starting utilization | 45% | 44.974% (final 46.286%) | own check |
| Cells after synthesis | about 35,000 (64 levels) | 27,813 | sign-off size |
| core_clk insertion, skew, ss | 3.45 to 3.55 ns, at most 0.6 ns | 3.519 ns, 0.314 ns | own check on sign-off's SPEF |
| Clock trunk on met3 and met4 | at least 95%, no met1/met2 piece over 10 um | 99.55%, longest piece 2.3 um | own check |
| SRAM input slew, ss | at most 0.3 ns | 0.132 ns | own check |
| Block wires on reserved met4 tracks, cells missing padding | none | 0, 0 | own checks |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.322% of 1.80 V (0.028%, 0.362% of 1.60 V) | sign-off ir |
| Power, typical corner | | 166.6 mW | sign-off power |
| Unused spare of every kind within 150 um of every logic cell | at most 150 um | 143.57 um, 243 groups, 9.4% of the cell area (release 1.1: 5.1%, release 2.0: 10.3%) | own check |
| Abstract against release 1.3 | equal | equal; the comparison fails a pin moved by one track and a reserved opening closed | hand-off comparison |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (coverage 100% of lines, 99.07% of branches) | sign-off mutants |
| `REVISION` | 0x0014 | 0x0014, and the bench fails with 0x0013 | testbench, sign-off faults |
| Function against release 1.3 | `REVISION` the only change | fold proof EQUIVALENT; NOT-EQUIVALENT with a second `REVISION` bit altered | equivalence check |
| Final netlist against the main line's RTL | proved, unknowns free | EQUIVALENT | equivalence check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/kidwelly_sde_main.toml` |

Open on release 1.4: the insertion of 3.519 ns leaves 0.031 ns below the window's upper edge, the side that later metal-only changes move it towards. The traceback is held in the middle channel by a placement region that rests on this netlist's placement. The spares take 9.4% of the standard-cell area, nearly twice release 1.1's share, because they cover the rows around the placed cells and along long wires for the cells that later stages add. `pointer_valid` without its reset survives as a mutant and is shown unobservable at the ports. Every SRAM path is timed with the typical-only view plus a 10% derate.

## kidwelly_sde48, release 2.0

![derivative layout](doc/layout48.png)

**Status: signed off, release 2.0.** The layout of commit 11f4e56 (final DEF SHA-256 `2dffc579...`) gave `SIGNOFF PASS` in `signoff run signoff/kidwelly_sde48.toml --record`, with the die area judged by the goal of its locked limits, and all 13 own checks of release 1.3 passed on it (run record "Derivative kidwelly_sde48, closure for release 2.0"). Clean clones of commits 23277e5 and a9cc52a rebuilt all four layouts with `make signoff`, releases 1.1, 1.2 and 1.3 to the checksums of their run records and release 2.0 to the DEF above, each of the four configurations gave `SIGNOFF PASS` and every own check of the four layouts passed, and `signoff run signoff/kidwelly_sde48.toml --release` gave `SIGNOFF PASS` in the clone of a9cc52a (run record "Release 2.0"). The layout of commit 11f4e56 is that of a9cc52a, since nothing that the flow reads changed between them. The figures below are those of the `--record` run of commit 11f4e56 and the own checks on its layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, output latency | 1 cycle per column, at most 48 cycles | 1.000, 38 | testbench workload |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.060 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.128 ns | sign-off |
| Die area | 7,697,000 to 7,775,000 um2 | 7,735,832 um2 (box 3,511.18 x 2,203.20 um, notch 1,702.92 x 1,117.92 um) | sign-off goals |
| Starting utilization | 45% | 44.977% (final 46.170%) | own check |
| Cells after synthesis | about 26,000 (35,000 scaled to 48 levels) | 21,451 | sign-off size |
| core_clk insertion, skew, ss | 3.5 ns within 0.1 ns, at most 0.6 ns | 3.511 ns, 0.304 ns | own check on sign-off's SPEF |
| Clock trunk on met3 and met4 | at least 95% | 99.54% (no met1/met2 piece over 10 um) | own check |
| SRAM input slew, ss | at most 0.3 ns | 0.189 ns | own check |
| Block wires on reserved met4 tracks, cells missing padding | none | 0, 0 | own checks |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.320% of 1.80 V (0.028%, 0.361% of 1.60 V) | sign-off ir |
| Power, typical corner | | 131.9 mW | sign-off power |
| Unused spare of every kind within 150 um of every logic cell | at most 150 um | 144.06 um, 201 groups, 10.3% of the cell area | own check |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (coverage 100% of lines, 99.07% of branches) | sign-off mutants |
| `REVISION` | 0x0020 | 0x0020, and the bench fails with 0x0013 | testbench, sign-off faults |
| Equivalence, placed netlist against the RTL | proved | EQUIVALENT, unknowns free | equivalence check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/kidwelly_sde48.toml` |

Open on release 2.0: the spares still take 10.3% of the standard-cell area, twice the share of release 1.2, because they cover the rows around the cells for the cells that later stages add, and the 110 um bound of that cover rests on one layout. Two mutants survive at 48 levels: `pointer_valid` without its reset, shown unobservable at the ports, and mutant 7 in the traceback's bound, whose arm that keeps the level is taken only on a pointer word that the row never writes (verification notes, Both blocks). The pad-step check runs on a `census_align` of the testbench's own, since the block's instance cannot be observed from the ports. Placement missed setup by 0.171 ns with ideal clocks, which repair after the clock tree recovered. Every SRAM path is timed with the typical-only view plus a 10% derate.

The RTL of release 2.0 is frozen at commit 4ae019a (specification, Derivative `kidwelly_sde48`, RTL freeze); the outline is that of the first freeze at commit 7bb7ef2.

## kidwelly_sde, release 1.3 (replaced by release 1.4)

![layout](doc/layout.png)

**Status: signed off, release 1.3 (commit d3cd9ad, tag `release-1.3`).** Release 1.3 is the routed layout of release 1.2 with the metal-only ECO eco2, which adds `STATUS` bit 6 `unknown_address` (set by a request for an address above 0x05) and raises `REVISION` to 0x0013 with nine spare cells and new wires and vias, and adds, moves, removes or resizes no cell (specification, Release 1.3). Clean-clone builds rebuilt releases 1.1 and 1.2, found each final DEF equal to its recorded one, ran the ECO and gave `SIGNOFF PASS` for the three configurations, `signoff/kidwelly_sde.toml` (release 1.1), `signoff/kidwelly_sde_eco1.toml` (release 1.2) and `signoff/kidwelly_sde_eco2.toml` (release 1.3), and all own checks of the three layouts passed. `signoff run signoff/kidwelly_sde_eco2.toml --release` also gave `SIGNOFF PASS`. The figures below are those of release 1.3 from the clean-clone run of commit e917ad2, whose layouts are those of d3cd9ad (run record "Release 1.3", which gives each run). The release notes (doc/release_notes.rst) list what each release contains and what stays open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 cycle per column | 1.000 | testbench workload |
| Output latency | at most 48 cycles | 46 | testbench workload |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.053 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.080 ns | sign-off |
| Starting utilization | 45% | 44.984% (final 46.161% with the spares) | own check, floorplan |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 | sign-off |
| Cells after synthesis | about 35,000 (64 levels) | 27,992 (release 1.1; the RTL of release 1.3 resynthesized for the proof gives 27,398) | sign-off size |
| core_clk insertion delay, ss | 3.5 ns within 0.1 ns | 3.584 ns | own check on sign-off's SPEF |
| core_clk skew, ss | at most 0.6 ns | 0.483 ns | own check on sign-off's SPEF |
| Clock nets above the leaf level: met1/met2 pieces over 10 um | none | 0 (longest 2.5 um) | own check |
| Clock trunk on met3 and met4 | at least 95% | 99.49% | own check |
| SRAM input slew, ss, all 590 inputs | at most 0.3 ns | 0.133 ns | own check on sign-off's SPEF and reports |
| Block wires on reserved met4 tracks | none | 0 | own check |
| Cells missing their padding | none | 0 | own check |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | 0.02% VDD, 0.32% VSS | sign-off ir |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants, patched copy |
| `REVISION` answer | 0x0013 | 0x0013, and the bench fails with the constant of release 1.2 | testbench, sign-off faults |
| `STATUS` bit 6 on an unknown address, read or write | set | set, and the bench fails with the bit's register on the register gate | testbench, sign-off faults |
| Unused spare of every kind within 150 um of every logic cell | at most 150 um | 149.98 um (scan flip-flop), 1,853 of 1,862 spares unused, 133 groups | own check |
| Cells added, moved, removed, resized against release 1.2 | 0 | 0, 0, 0, 0 (27 nets rerouted, the 27 whose connections changed) | sign-off frozen |
| Mask layers changed against release 1.2 | metal and vias | mcon, met1, via, met2, via2, met3, via3, met4 | hand-off mask list |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, three configurations | `signoff run` of `signoff/kidwelly_sde_eco2.toml`, `_eco1.toml` and `signoff/kidwelly_sde.toml` |

Open weaknesses: the core_clk insertion of 3.584 ns lies 0.016 ns inside its limit, because the routed layout's own ECO chooses the root delay before its edits are routed (specification, Clock tree), the ECO eco1's rerouting added 3 ps, and the new wires of eco2 couple to the tree's branch beside the ring (1 ps on the mean, 5 ps at the earliest register; no clock wire moved). Mutant 29 (`pointer_valid` without reset) survives and is shown unobservable at the ports (verification notes, Testbench). The spares' reach is nearly used up (nor2 at 149.68 um after eco2). The spare groups take 5.1% of the standard-cell area, more than the estimate of 3 to 4%, since the buffers along every macro edge need groups of their own. Sign-off's max-slew report lists only the SRAM address pins, against the view's 0.04 ns, so the 0.3 ns bound on every SRAM input is judged by the project's own check; an SDC cannot carry a slew limit on pins. Sign-off's IR run adds the 8 mW of the target to each SRAM's own Liberty power, so each SRAM draws about 12.5 mW in it. The hand-off abstract's reserved-track openings are one track wide, which OpenROAD's own global router cannot use (integration notes, Abstract).

With 64 disparity levels, the most the specification allows, synthesis gives 27,992 cells against the estimate of about 35,000.

The RTL of release 1.1 is frozen at commit a419a25 with 64 disparity levels; the specification (RTL freeze) states the outline that 45% starting utilization gives for it.

Every macro path is timed with the SRAM's typical-only view plus a 10% derate, so macro timing at the slow corner is an estimate.

The main line (`rtl/`, `tb/`, `model/`) carries the function of release 1.3 for both blocks and, at 64 levels, `REVISION` 0x0014 of release 1.4. Its synthesis at 64 levels is proved equivalent to that of release 1.3's patched copy with `REVISION` set to 0x14. The RTL, testbench, model and description of release 1.1 stay as a frozen tree in `release_1_1/`, which the release 1.1 configuration and both ECOs' patched copies start from, so that releases 1.1 to 1.3 keep rebuilding to their recorded checksums.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes, manufacturability report, release notes |
| `rtl/` | SystemVerilog, one module per file, both blocks |
| `release_1_1/` | the frozen RTL, testbench, model and description of release 1.1, which its layout and the ECOs start from |
| `blocks/` | the settings that differ by block and release: release 1.1 (`kidwelly_sde`), the derivative and the release 1.4 respin (`kidwelly_sde_main`) |
| `tb/`, `model/` | self-checking testbench and reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `eco/eco1/` | the ECO of release 1.2: RTL and bench patches, spare plan, edit and repair scripts |
| `eco/eco2/` | the metal-only ECO of release 1.3: RTL and bench patches, plan, edit, routing, splice and timing scripts |
| `eco/fold/` | the `REVISION` 0x14 patch of the fold proof's reference |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of releases 1.1 to 1.3, of release 1.4 (`kidwelly_sde_main.toml`) and of the derivative, and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script, versions |
| `tests/cases/` | inputs that the project's own checks must fail or pass |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Icarus Verilog and the sky130A PDK with its SRAM macros. Sign-off is the machine's `signoff` command; only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the landing test: function sign-off checks (lock, design, bench, coverage, mutants) of release 1.1, of each ECO's patched copy and of both blocks of the main line, four-state simulation of both blocks, the own checks on their test inputs, synthesis through placement of the release 1.4 respin and of the derivative with the equivalence proofs, the early sign-off and the placed-design checks |
| `make DESIGN=kidwelly_sde_main <target>` | any flow target for release 1.4 of `kidwelly_sde`, in `build/kidwelly_sde_main` (`handoff` also compares the abstract with release 1.3's, `equiv-final` proves the final netlist) |
| `make DESIGN=kidwelly_sde48 <target>` | any flow target for the derivative, in `build/kidwelly_sde48` |
| `make timing` | synthesis through detailed placement and the placed timing report |
| `make handoff` | the hand-off folders of releases 1.1, 1.2 and 1.3 (with the list of spares, and for 1.3 the mask list), with the abstract and the integration notes' outline checked (integration notes, Hand-off files) |
| `make eco1` | the ECO eco1 on the rebuilt release 1.1 layout, after the check of its recorded checksum |
| `make eco2` | the ECO eco2 on the rebuilt release 1.2 layout, after the check of its recorded checksum |
| `make signoff` | every stage from a clean checkout to GDS for releases 1.1 to 1.4 and 2.0, the fold proof and its bad case, the proof of release 1.4's final netlist, sign-off of the five configurations two at a time and the own checks of the five layouts |
| `make fold`, `make fold-bad` | the main line's synthesis proved against release 1.3's patched copy with `REVISION` 0x14, and the same proof required to fail with a second `REVISION` bit altered |
| `make spare-map` | the picture of the ECO's layout with its spares marked |
| `make model-check` | the timing views of each corner compared with the block's own timing, port by port |
| `make outline OUTLINE_RUN=<commit>` | the outline's paragraph and vertices written into the integration notes from the final DEF of the sign-off run of that commit |
| `make worst-paths RUN_COMMIT=<commit>` | excerpts of the worst paths in sign-off's timing and slew reports under `SIGNOFF_OUT` (by default `build/signoff/full`), for the run records |
| `make macro-edge-trial` | the routing trial of one turned SRAM in both orientations of a pointer pair |
| `make abstract-trial` | the routing trial of the hand-off abstract in a top of the block's size |
| `make -f tools/sim.mk tb-run` | every testbench run in Verilator |

The test command is `bash .ci/run`, which installs what it uses and calls `make ci`.
