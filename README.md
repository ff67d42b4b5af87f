# Kidwelly-SDE

Kidwelly-SDE is the scanline stereo disparity estimator of a stereo TV depth-adjust chip. It matches the left and right luma of a 960-column image along each scanline by dynamic programming over 64 disparity levels, one pixel pair per cycle, and emits a signed disparity and an occlusion flag per column. The block `kidwelly_sde` is one flat level on sky130hd with ten 512x32 SRAMs in an L-shaped outline. `core_clk` runs at 12.345 ns (81 MHz), the register ring's `ring_clk` at 40 ns and scan shift at 50 ns. The derivative `kidwelly_sde48` is the same function at 48 levels with eight SRAMs in a smaller L, built with the define `KIDWELLY_SDE48`. The current releases are release 1.4 of `kidwelly_sde` and release 2.0 of `kidwelly_sde48`, both signed off.

<img src="doc/layout_1_4.png" alt="layout of release 1.4" width="400">

The speed grade `kidwelly_sde_100mhz` (release 3.0, the RTL of release 1.4 with `core_clk` at 100 MHz) is not signed off. Its function checks pass at 10.0 ns (`signoff run signoff/kidwelly_sde_100mhz.toml --only lock,design,bench,coverage,mutants,faults` at commit 684d908, SIGNOFF PARTIAL with 6 of 6 passed), and its trial placement reaches -0.698 ns of setup slack with ideal clocks against a mark of about -1.0 ns (run record "Speed grade, trial placement"). It has not been routed.

Releases 1.0 to 1.3, with their figures and pictures, are described in the [release notes](doc/release_notes.rst). `make signoff` still rebuilds releases 1.1 to 1.3 to their recorded checksums and signs them off.

## kidwelly_sde, release 1.4

Release 1.4 (commit 2635673, tag `release-1.4`) replaces release 1.3 at the chip top with no change there. Its layout is that of commit c5c0270 (final DEF `eddd47d2...`). The figures are from `signoff run signoff/kidwelly_sde_main.toml --record` at that commit, the own checks on its layout and the proofs (run records "Release 1.4, closure of the respin" and "Release 1.4").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, output latency | 1 cycle per column, at most 48 cycles | 1.000, 46 | testbench |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, `func` and `shift` | no negative slack | +1.310 ns | sign-off |
| Hold, ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.108 ns | sign-off |
| Die area | 9,640,000 to 9,730,000 um2 | 9,685,369 um2 | sign-off |
| Starting utilization | 45% | 44.974% (final 46.286%) | own check |
| Cells after synthesis | about 35,000 | 27,813 | sign-off |
| core_clk insertion, skew, ss | 3.45 to 3.55 ns, at most 0.6 ns | 3.519 ns, 0.314 ns | own check |
| Clock trunk on met3 and met4 | at least 95%, no met1/met2 piece over 10 um | 99.55%, longest piece 2.3 um | own check |
| SRAM input slew, ss | at most 0.3 ns | 0.132 ns | own check |
| Wires on reserved met4 tracks, cells missing padding | none | 0, 0 | own checks |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.322% of 1.80 V | sign-off |
| Unused spare of every kind near each logic cell | at most 150 um | 143.57 um, 243 groups, 9.4% of the cell area | own check |
| Abstract against release 1.3 | equal | equal | hand-off comparison |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off |
| `REVISION` | 0x0014 | 0x0014 | testbench |
| Function against release 1.3 | `REVISION` the only change | EQUIVALENT | equivalence |
| Final netlist against the RTL | proved, unknowns free | EQUIVALENT | equivalence |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## kidwelly_sde48, release 2.0

Release 2.0 (commit a9cc52a, tag `release-2.0`) is the first release of the derivative. Its layout is that of commit 11f4e56 (final DEF `2dffc579...`). The figures are from `signoff run signoff/kidwelly_sde48.toml --record` at that commit and the own checks on its layout (run records "Derivative kidwelly_sde48, closure for release 2.0" and "Release 2.0").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, output latency | 1 cycle per column, at most 48 cycles | 1.000, 38 | testbench |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | no negative slack | +1.060 ns | sign-off, func |
| Hold, ff_n40C_1v95 | no negative slack | +0.128 ns | sign-off |
| Die area | 7,697,000 to 7,775,000 um2 | 7,735,832 um2 | sign-off |
| Starting utilization | 45% | 44.977% (final 46.170%) | own check |
| Cells after synthesis | about 26,000 | 21,451 | sign-off |
| core_clk insertion, skew, ss | 3.5 ns within 0.1 ns, at most 0.6 ns | 3.511 ns, 0.304 ns | own check |
| Clock trunk on met3 and met4 | at least 95% | 99.54% | own check |
| SRAM input slew, ss | at most 0.3 ns | 0.189 ns | own check |
| Wires on reserved met4 tracks, cells missing padding | none | 0, 0 | own checks |
| Router violations, DRC, LVS | none | 0, clean, clean | sign-off |
| Static IR drop per rail, SRAMs at 8 mW | at most 2.5% | VDD 0.025%, VSS 0.320% of 1.80 V | sign-off |
| Unused spare of every kind near each logic cell | at most 150 um | 144.06 um, 201 groups, 10.3% of the cell area | own check |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off |
| `REVISION` | 0x0020 | 0x0020 | testbench |
| Placed netlist against the RTL | proved | EQUIVALENT, unknowns free | equivalence |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## Open items

- The `core_clk` insertion of release 1.4 is 0.031 ns below the window's upper edge, the side that metal-only changes move it towards.
- Release 1.4's traceback region and release 2.0's 110 um spare cover each rest on one placement. The spares take 9.4% and 10.3% of the cell area.
- `pointer_valid` without its reset survives as a mutant, and at 48 levels so does mutant 7 in the traceback's bound. Both are unobservable at the ports.
- SRAM paths are timed with the typical-only view plus a 10% derate. The 0.3 ns bound on SRAM input slew is judged by the own check alone.
- The abstract's one-track reserved openings cannot be used by OpenROAD's own global router. The block carries no metal fill.

## Tools

The flow needs OpenROAD, KLayout, Verilator, Icarus Verilog, the sky130A PDK with its SRAM macros and the installed synthesis, place and route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and steps. Sign-off is the machine's `signoff` command, and only `SIGNOFF PASS` counts as signed off.

## Build and test

The test command is `make ci`, which `bash .ci/run` calls. It runs the function checks of releases 1.1 to 1.4 and 2.0, the speed grade's testbench at 10.0 ns, four-state simulation, the own checks on their test inputs, and the flow of the speed grade and of release 2.0 through placement with their proofs and checks.

| Command | Result |
|---|---|
| `make signoff` | every layout from RTL to GDS, releases 1.1 to 1.4 and 2.0 against their recorded checksums, the proofs, the testbench's failing cases, sign-off of the five configurations and the own checks |
| `make DESIGN=kidwelly_sde_main <target>` | a flow target of release 1.4 (`synth`, `place`, `timing`, `route`, `gds`, `handoff`) |
| `make DESIGN=kidwelly_sde48 <target>` | a flow target of release 2.0 |
| `make DESIGN=kidwelly_sde_100mhz <target>` | a flow target of the speed grade, and `path-classes` for its placed worst path of each class |
| `make bench-cases` | the testbench's failing cases at 10.0 ns |
| `make eco1`, `make eco2` | the ECOs of releases 1.2 and 1.3 |
| `make fold`, `make fold-bad` | the proof of the main line against release 1.3 with `REVISION` 0x14, and its bad case |

Without `DESIGN` the flow targets build release 1.1. Other targets write pictures and reports for the documents (`spare-map`, `model-check`, `outline`, `worst-paths`, `macro-edge-trial`, `abstract-trial`).

## Files

The documents (specification, interface, design review, verification and integration notes, manufacturability report, release notes) are in `doc/`, and the run table and run records in `runs/`. The RTL, testbench and reference model of both blocks are in `rtl/`, `tb/` and `model/`, and the frozen sources of releases 1.1 to 1.3 are in `release_1_1/`.
