Derivative kidwelly_sde48, closure for release 2.0
==================================================

The derivative was closed at the outline of its RTL freeze, with the die area judged by the goal of its locked limits (7,697,000 to 7,775,000 um2). The RTL changed once after the freeze, for design review DR-27, and the layout was rebuilt twice from synthesis through GDS at eight threads on an empty build folder. Both layouts passed sign-off in every check but ``record``, whose figures had moved with the new RTL. The second, with the smaller spare cover, is the layout of release 2.0. Its final DEF has the SHA-256 ``2dffc579c182a0cba51f09cd2de24cb7a11f2123219c7bf12c0ee0724d01cd80``, and ``signoff run signoff/kidwelly_sde48.toml --record`` on it, in a clean checkout of commit 11f4e56, gave:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde48: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: bench_cycles_per_column=1 bench_output_latency=38 synth_cells=21451 die_area_um2=7.7358e+06
            core_area_um2=7.6153e+06 cell_area_um2=3.0652e+05 wire_length_um=2.0589e+06 power_mw=131.93
            period_ns=12.345 setup_slack_ns=1.0596 hold_slack_ns=0.12765

``lock`` had nothing to compare in that checkout, and the working-tree run of the first layout passed it with the limits as locked. All 13 own checks of release 1.3 passed on the layout of release 2.0 (``make DESIGN=kidwelly_sde48 checks``), among them the new bad case of the four-state check of the final netlist.

RTL and proofs
--------------

The traceback now reads a defined pointer for every level that its 6-bit field can name, and keeps its level where a pointer steps past an edge lane (specification, Traceback and output). Synthesis of the derivative gives 21,459 cells against 21,205 at the freeze, with the same 4,029 registers. The 64-level synthesis is unchanged: 27,408 cells, the same file as the synthesis of release 1.3's patched copy, and the equivalence checker proved the two equal (``build/kidwelly_sde_main/equiv.stamp``). The derivative's equivalence proof of its placed netlist now runs with unknowns free, without the open-read rule of the first pass, and gave EQUIVALENT.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves

Outline and placement
---------------------

The floorplan derived the outline from the cell area until now, and the bounded traceback's larger cell area moved the core box to 3,491.40 um wide with a notch of 1,703.38 um. That first attempt was stopped after global placement. The block settings now give the flow the frozen core box (3,490.94 x 2,181.44 um) and notch width (1,702.92 um), so the die box stays 3,511.18 x 2,203.20 um (7,735,832 um2), which sign-off's goal judged. The starting utilization moves to 44.977% (own check; 44.969% at the freeze).

Placement met hold and missed setup by 0.171 ns at the slow corner with ideal clocks, on five paths from lane 44's cost registers to the argmin's first-stage registers (``first_cost[158]`` and its neighbours), each a compare chain with rebuffered wires. The first pass met the same view by 0.074 ns. Global routing had no overflow (9.48% usage). The flow repairs setup again after the clock tree, so no change was made before routing. None of the five endpoints is among the 20 worst setup paths at sign-off, whose worst, from lane 23 to ``first_cost[82]``, has +1.060 ns (worst-path excerpts of the derivative).

.. code-block:: text

   placed timing, kidwelly_sde_func.sdc, ss_100C_1v60, ideal clocks
   worst slack max -0.171
   tns max -0.612
   worst slack min 0.275
   Total          3140368        297591            9.48%             0 /  0 /  0

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Spare groups, share, farthest logic cell
     - Setup, hold
     - Judged by
   * - 0
     - bounded traceback, outline derived from the cells
     - no spares yet
     - not timed
     - stopped after global placement: core box 3,491.40 um wide
   * - 1, working tree of commit 4ae019a
     - frozen outline, spare plan over every row bin
     - 227, 11.62%, 144.08 um
     - +1.321 ns, +0.123 ns
     - sign-off (PASS but for ``record``), spare check
   * - 2, commit 11f4e56
     - spare plan over the row bins within 110 um of a placed cell or pin
     - 201, 10.32%, 144.06 um
     - +1.060 ns, +0.128 ns
     - sign-off with ``--record`` (PASS), own checks 13 of 13

Layout 2 was first built in a copy of the working tree and then rebuilt in the working tree, and both final DEFs had the SHA-256 above.

Spare cover
-----------

Layout 1 covered every bin of every row, as the first pass did. Of the 2,628 cells that the stages after placement added to it, none stood more than 105 um from a cell of the placed layout (a rebuffering inverter at the left edge of the core), and only 12 more than 50 um. Repair and the clock tree buffer wires between placed cells and pins, so layout 2 counts only the row bins within 110 um of a placed cell or pin. That bound rests on this one layout, and the spare check on each final layout remains the judge. The plan then needed 177 groups and the fix loop added 24. The spare check on layout 2's final layout passed with 144.06 um, so layout 2 is kept (specification, Derivative, Spare groups).

Clock tree and power
--------------------

The ECO stage chose a ``clkdlybuf4s18_1`` as root delay. The project's clock check on sign-off's extraction of layout 2 reads ``core_clk`` at 3.511 ns of mean insertion (3.404 to 3.708 ns) and 0.304 ns of skew, and ``ring_clk`` at 1.421 ns and 0.082 ns. Sign-off found 131.9 mW and drops of 0.45 mV on VDD and 5.77 mV on VSS, 0.025% and 0.320% of the power corner's 1.80 V, or 0.028% and 0.361% of 1.60 V.

Not checked
-----------

Layout 1 was not given the project's own checks beyond the spare check, and its clock tree was not measured.
