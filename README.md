# Kidwelly-SDE

Kidwelly-SDE is the scanline stereo disparity estimator of a stereo TV depth-adjust chip. It matches the left and right luma of a 960-column image along each scanline by dynamic programming over 64 disparity levels, one pixel pair per cycle, and emits a signed disparity and an occlusion flag per column. The block `kidwelly_sde` is one flat level on sky130hd with ten 512x32 SRAMs in an L-shaped outline. `core_clk` runs at 12.345 ns (81 MHz), the register ring's `ring_clk` at 40 ns and scan shift at 50 ns. The derivative `kidwelly_sde48` is the same function at 48 levels with eight SRAMs in a smaller L, built with the define `KIDWELLY_SDE48`. The current releases are release 1.4 of `kidwelly_sde` (81 MHz), release 3.0, its speed grade `kidwelly_sde_100mhz` with `core_clk` at 10.0 ns (100 MHz), and release 2.0.1 of `kidwelly_sde48`, release 2.0's layout with corrected timing views, all signed off.

<img src="doc/layout_3_0.png" alt="layout of release 3.0" width="400">

Releases 1.0 to 1.3, with their figures and pictures, are described in the [release notes](doc/release_notes.rst). `make signoff` still rebuilds releases 1.1 to 1.3 to their recorded checksums and signs them off.

## kidwelly_sde_100mhz, release 3.0

Release 3.0 (commit b854da5, tag `release-3.0`) is the RTL, testbench, outline, pins and abstract of release 1.4 with `core_clk` at 10.0 ns, laid out afresh; it drops into release 1.4's place at the chip top. Its layout is that of commit b9a17fa (final DEF `77f70c73...`), rebuilt and signed off with the five earlier configurations from a clean clone of the release commit. The figures are from `signoff run signoff/kidwelly_sde_100mhz.toml --record` at that commit, the own checks on its layout and the proofs (run records "Speed grade, closure" and "Release 3.0").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, output latency | 1 cycle per column, at most 48 cycles | 1.000, 46 | testbench at 10.0 ns |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, `func` 10.0 ns and `shift` 50 ns | no negative slack | +0.412 ns, +2.162 ns | sign-off |
| Hold, ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.100 ns | sign-off |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 | sign-off |
| Starting utilization | 45%, within half a point | 45.100% (final 46.573%) | own check |
| core_clk insertion, skew, ss | 3.45 to 3.55 ns, at most 0.6 ns | 3.532 ns, 0.264 ns | own check |
| Clock trunk on met3 and met4, reserved tracks, padding | at least 95%, none, none | 99.59%, 0, 0 | own checks |
| SRAM input slew, ss | at most 0.3 ns | 0.208 ns | own check |
| Router violations, DRC, LVS, antennas | none | 0, clean, clean, 0 | sign-off |
| Static IR drop per rail, SRAMs at 9.9 mW | at most 2.5% | VDD 0.031%, VSS 0.398% of 1.80 V | sign-off |
| Unused spare of every kind near each logic cell | at most 150 um | 145.89 um, 227 groups, 8.3% of the cell area | own check |
| Abstract against release 1.4 | equal | equal | hand-off comparison |
| Mutants, coverage | at least release 1.4's | 29 of 30, 20 of 20, lines 100%, branches 99.07% | sign-off |
| Final netlist against the RTL | proved, unknowns free | EQUIVALENT | equivalence |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (power 208.8 mW) | sign-off |

## kidwelly_sde, release 1.4

Release 1.4 (commit 2635673, tag `release-1.4`), the 81 MHz part, replaces release 1.3 at the chip top with no change there. Its layout is that of commit c5c0270 (final DEF `eddd47d2...`). The figures are from `signoff run signoff/kidwelly_sde_main.toml --record` at that commit, the own checks on its layout and the proofs (run records "Release 1.4, closure of the respin" and "Release 1.4").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, `func` and `shift` | no negative slack | +1.310 ns | sign-off |
| Hold, ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.108 ns | sign-off |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 | sign-off |
| Starting utilization | 45% | 44.974% (final 46.286%) | own check |
| core_clk insertion, skew, ss | 3.45 to 3.55 ns, at most 0.6 ns | 3.519 ns, 0.314 ns | own check |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.322% of 1.80 V | sign-off |
| Unused spare of every kind near each logic cell | at most 150 um | 143.57 um, 243 groups, 9.4% of the cell area | own check |
| Final netlist against the RTL | proved, unknowns free | EQUIVALENT | equivalence |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## kidwelly_sde48, releases 2.0 and 2.0.1

Release 2.0 (commit a9cc52a, tag `release-2.0`) is the first release of the derivative. Its layout is that of commit 11f4e56 (final DEF `2dffc579...`). The figures are from `signoff run signoff/kidwelly_sde48.toml --record` at that commit and the own checks on its layout (run records "Derivative kidwelly_sde48, closure for release 2.0" and "Release 2.0").

Release 2.0.1 (commit 32a6faf, tag `release-2.0.1`) hands off the same layout with timing views that define the cell `kidwelly_sde48`. Release 2.0's views define `kidwelly_sde`, so a chip top that instantiates `kidwelly_sde48` links a black box with them and leaves the block untimed: use release 2.0.1's hand-off. The layout rebuilt to `2dffc579...` gave SIGNOFF PASS again at commit 2c57cd0 with the figures below and `--release` SIGNOFF PASS at the release commit, and its 15 own checks passed, the model check and its bad case among them; a clean clone of commit febde51 rebuilt all six layouts to their checksums and signed off the six configurations (run record "Release 2.0.1").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.060 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.128 ns | sign-off |
| Die area | 7,697,000 to 7,775,000 um2 | 7,735,832 um2 | sign-off |
| Starting utilization | 45% | 44.977% (final 46.170%) | own check |
| core_clk insertion, skew, ss | 3.5 ns within 0.1 ns, at most 0.6 ns | 3.511 ns, 0.304 ns | own check |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.320% of 1.80 V | sign-off |
| Unused spare of every kind near each logic cell | at most 150 um | 144.06 um, 201 groups, 10.3% of the cell area | own check |
| Placed netlist against the RTL | proved | EQUIVALENT, unknowns free | equivalence |
| Timing views (release 2.0.1) | cell `kidwelly_sde48`, linked at a top | `kidwelly_sde48` at ss, tt and ff, within 0.003 ns of the block | own check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## Open items

- The `core_clk` insertion of release 1.4 is 0.031 ns below the window's upper edge, the side that metal-only changes move it towards; release 3.0's is 0.018 ns below it.
- Release 3.0's worst setup path (+0.412 ns) is a census-to-Hamming stage in a gated lane group; a faster grade was not tried.
- Release 1.4's traceback region, release 3.0's traceback cone and release 2.0's 110 um spare cover each rest on one placement. The spares take 9.4%, 8.3% and 10.3% of the cell area.
- `pointer_valid` without its reset survives as a mutant, and at 48 levels so does mutant 7 in the traceback's bound. Both are unobservable at the ports.
- SRAM paths are timed with the typical-only view plus a 10% derate. The 0.3 ns bound on SRAM input slew is judged by the own check alone.
- The model check prints each view's arcs against the block's own timing with no bound on the difference; it fails only on a misnamed or unlinked view or an untimed port.
- The abstract's one-track reserved openings cannot be used by OpenROAD's own global router. The block carries no metal fill.

## Tools

The flow needs OpenROAD, KLayout, Verilator, Icarus Verilog, the sky130A PDK with its SRAM macros and the installed synthesis, place and route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and steps. Sign-off is the machine's `signoff` command, and only `SIGNOFF PASS` counts as signed off.

## Build and test

The test command is `make ci`, which `bash .ci/run` calls. It runs the function checks of releases 1.1 to 1.4 and 2.0, release 3.0's testbench at 10.0 ns, four-state simulation, the own checks on their test inputs, and the flow of releases 3.0 and 2.0 through placement with their proofs and checks.

| Command | Result |
|---|---|
| `make signoff` | every layout from RTL to GDS, releases 1.1 to 1.4, 2.0 and 3.0 against their recorded checksums, the proofs, the testbench's failing cases, sign-off of the six configurations and the own checks |
| `make DESIGN=kidwelly_sde_main <target>` | a flow target of release 1.4 (`synth`, `place`, `timing`, `route`, `gds`, `handoff`) |
| `make DESIGN=kidwelly_sde48 <target>` | a flow target of releases 2.0 and 2.0.1 |
| `make DESIGN=kidwelly_sde_100mhz <target>` | a flow target of release 3.0, `path-classes` and `stage-path-classes` for its worst path of each class |
| `make bench-cases` | the testbench's failing cases at 10.0 ns |
| `make eco1`, `make eco2` | the ECOs of releases 1.2 and 1.3 |
| `make fold`, `make fold-bad` | the proof of the main line against release 1.3 with `REVISION` 0x14, and its bad case |

Without `DESIGN` the flow targets build release 1.1. Other targets write pictures and reports for the documents (`spare-map`, `model-check`, `outline`, `worst-paths`, `macro-edge-trial`, `abstract-trial`).

## Files

The documents (specification, interface, design review, verification and integration notes, manufacturability report, release notes) are in `doc/`, and the run table and run records in `runs/`. The RTL, testbench and reference model of both blocks are in `rtl/`, `tb/` and `model/`, and the frozen sources of releases 1.1 to 1.3 are in `release_1_1/`.
