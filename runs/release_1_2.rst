Release 1.2
===========

Release 1.2 is commit 4819bc5. It was cloned into an empty folder with an empty build folder and built and signed off with ``make signoff`` at eight threads in 43 minutes. The run synthesized and laid out release 1.1 from its committed files, found its final DEF equal to the recorded SHA-256 (``f89a452f77c00b5daa1b33c953b4e3b731fa74b2f0cddb98ef352deffd768ff8``, run record Release 1.1), ran the ECO eco1 on it, wrote both hand-off folders, and signed off the two configurations side by side. The lock check had no lock to compare in that folder and was not applicable. The ECO's final DEF is the same as in the runs of the working tree (run record ECO eco1). The SHA-256 of the final DEF is ``e68fe2d3eaffc8930c23937bd3496f2aacafe84c7d97e2b80f318f7a642e0fef``. A later ECO on this layout rebuilds it from the committed files and compares it with this figure before any edit.

.. code-block:: text

   CHECK base PASS
   spares listed: 1862 in 133 groups
   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 317 s
           note: clock_tree: frozen.except allows 399 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 77 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels

A first clean-clone run of commit a831fbf had built every stage and signed off release 1.1, but the ECO's configuration stopped on every check with ``there is no file build/kidwelly_sde_eco1/design.json``, because ``make signoff`` built the hand-off folders and not the patched copy and its synthesis, which that configuration reads. The working tree had them from earlier runs. Commit 4819bc5 adds both to the prerequisites of ``make signoff``, and the release run above started again from an empty build folder.

The own checks passed on both layouts, 10 of 10 on release 1.1 and 11 of 11 on release 1.2 with the spare check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, ss_100C_1v60
     - +1.055 ns
     - +1.053 ns
   * - hold slack, ff_n40C_1v95
     - +0.081 ns
     - +0.080 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.580 ns, 0.486 ns
     - 3.583 ns, 0.488 ns
   * - placed cells, standard-cell area
     - 37,665, 373,613 um2
     - 39,552, 392,740 um2
   * - starting and final utilization
     - 44.984%, 45.894%
     - 44.984%, 46.161%
   * - power, static IR drop
     - 167.98 mW, 0.32%
     - 168.01 mW, 0.32%
   * - clock trunk on met3 and met4, longest met1/met2 piece
     - 99.48%, 2.47 um
     - 99.49%, 2.47 um
   * - worst SRAM input slew at ss
     - 0.133 ns
     - 0.133 ns
   * - spare groups, spares, area
     -
     - 133, 1,862, 18,971 um2 (5.1% of the standard-cell area)
   * - largest distance to the nearest spare of a kind
     -
     - 149.98 um (``sdfxtp``), 144.86 um at the least (``and2``)
   * - spare flip-flops left out of the scan check
     -
     - 266
   * - frozen: cells added, moved, removed, resized, nets rerouted
     -
     - 1,887, 0, 0, 0, 851
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The frozen check allowed the 399 spare flip-flops and clock gates as changes of the clock tree, under the ``except`` of the ECO's configuration, because their clock pins are on their group's tie net. DRC notes that metal density was not checked, since the block carries no fill, and that the SRAMs are checked as the kit's black boxes.

Then ``signoff run signoff/kidwelly_sde_eco1.toml --release`` ran on the same build into a folder of its own, while the own checks of the first run were still running.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 247 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels

It gave the same verdict with the release bars met, in 31 minutes. Its record check compared the figures with the rows of the ECO's configuration in runs/signoff.csv, which a ``--record`` run of the same layout in the working tree wrote before the release commit (commit 2920668).
