Release 1.3
===========

Release 1.3 is commit d3cd9ad. Its layouts were built twice from clean clones with empty build folders at eight threads, and every build gave the same final DEF files as the working tree: release 1.1 ``f89a452f...``, release 1.2 ``e68fe2d3...`` and release 1.3 as below. Each build found the rebuilt release 1.1 and release 1.2 DEF equal to the SHA-256 of its run record before the ECO that starts from it. The SHA-256 of the final DEF is ``fd8173a5bbf7c7c67fa47eb429673ffd1820b51d9877b601492e8306feea83b0``. A later ECO on this layout rebuilds it from the committed files and compares it with this figure before any edit.

First run, commit e917ad2
-------------------------

``make signoff`` built every stage and started the three sign-off runs side by side. The kernel ran out of memory while the three ran together and stopped a process of the release 1.2 run after its antenna check. Releases 1.1 and 1.3 gave ``SIGNOFF PASS``, and the own checks of release 1.2 failed their SRAM slew check, which reads that run's reports (``max_slew.rpt is missing``). The release 1.2 configuration was then signed off again alone in the same build folder, beside ``signoff run signoff/kidwelly_sde_eco2.toml --release``, and both passed:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   PASS  frozen       8 of 8 items passed, 256 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 53 s
   PASS  record       17 of 17 items passed, 0 s

The last four lines and the verdict of release 1.3 are from the ``--release`` run. The own checks passed on the three layouts, 10 of 10 on release 1.1, 11 of 11 on release 1.2 and 11 of 11 on release 1.3. The lock check had no lock to compare in the clone and was not applicable.

Commit d3cd9ad makes ``make signoff`` run two sign-off runs at a time, the ECO eco2's after release 1.1's. It changes nothing else.

Second run, commit d3cd9ad
--------------------------

``make handoff`` (with the patched copies and their synthesis) built every stage in a clean clone, and ``make signoff`` in the same folder then signed off the three configurations, two runs at a time, in 51 minutes, and ran the own checks:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   10 passed, 0 failed
   11 passed, 0 failed
   11 passed, 0 failed

Mask list
---------

The hand-off's mask list of the first run (``kidwelly_sde_mask_changes.rst``), the changed layers and two base layers:

.. code-block:: text

   Layer               Purpose    Shapes in A  Shapes in B  Removed  Added  Mask change (um2)
   diff (65/20)        drawing    1594661      1594661      0        0      0.000
   poly (66/20)        drawing    3171888      3171888      0        0      0.000
   li1 (67/20)         drawing    7600377      7600386      32       41     0.000
   mcon (67/44)        drawing    11145132     11145141     32       41     1.902
   met1 (68/20)        drawing    8276501      8276523      291      313    83.548
   via (68/44)         drawing    2514455      2514486      91       122    4.793
   met2 (69/20)        drawing    5252247      5252363      195      311    222.812
   via2 (69/44)        drawing    315269       315307       15       53     2.720
   met3 (70/20)        drawing    645762       645857       32       127    235.743
   via3 (70/44)        drawing    274481       274498       4        21     1.000
   met4 (71/20)        drawing    181941       181972       6        37     325.240
   9 of 53 layers have other shapes: li1.drawing, mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing. Of these, 8 change their mask: mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ss_100C_1v60
     - +1.053 ns
     - +1.053 ns
   * - hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.080 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.583 ns, 0.488 ns
     - 3.584 ns, 0.483 ns
   * - ``ring_clk`` registers, insertion and skew
     - 133, 1.505 ns, 0.050 ns
     - 134, 1.507 ns, 0.052 ns
   * - starting and final utilization
     - 44.984%, 46.161%
     - 44.984%, 46.161%
   * - power, static IR drop
     - 168.01 mW, 0.32%
     - 168.02 mW, 0.32%
   * - clock trunk on met3 and met4, longest met1/met2 piece
     - 99.49%, 2.47 um
     - 99.49%, 2.47 um
   * - worst SRAM input slew at ss
     - 0.133 ns
     - 0.133 ns
   * - spares used, left
     - 0, 1,862
     - 9, 1,853
   * - largest distance to the nearest unused spare of a kind
     - 149.98 um (``sdfxtp``)
     - 149.98 um (``sdfxtp``), ``nor2`` 149.68 um
   * - spare flip-flops left out of the scan check, ring chain length
     - 266, 133
     - 265, 134
   * - frozen check: cells added, removed, moved, resized, nets rerouted
     - 1,887, 0, 0, 0, 851
     - 0, 0, 0, 0, 27
   * - mask layers with a changed mask against the release before
     - all that cells and routing use
     - 8 (mcon, met1, via, met2, via2, met3, via3, met4)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
