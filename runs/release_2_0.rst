Release 2.0
===========

Release 2.0 is commit a9cc52a, the first release of the derivative ``kidwelly_sde48``. Its layout is that of commit 11f4e56 (run record "Derivative kidwelly_sde48, closure for release 2.0"), since nothing that the flow reads changed after it. The SHA-256 of its final DEF is ``2dffc579c182a0cba51f09cd2de24cb7a11f2123219c7bf12c0ee0724d01cd80``. Release 1.3 stays the release of ``kidwelly_sde``.

The layouts of all four configurations were built from clean clones with empty build folders at eight threads, twice, and every build gave the final DEF files of the run records: release 1.1 ``f89a452f...``, release 1.2 ``e68fe2d3...``, release 1.3 ``fd8173a5...`` and release 2.0 as above. Each build found the rebuilt release 1.1 and 1.2 DEF equal to its run record before the ECO that starts from it, and release 1.3's in ``make handoff``. The lock check had no lock to compare in the clones and was not applicable. The working-tree runs compared it.

First run, commit 23277e5
-------------------------

``make signoff`` built every stage and signed off the four configurations, two at a time, in 85 minutes. The testbench of the main line changed after this commit, and the derivative's figures and verdict below are from its run at that commit.

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 67 s
   PASS  record       17 of 17 items passed, 0 s
   12 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed

The last four lines are the own checks of releases 1.1, 1.2, 1.3 and 2.0, each with the new bad case of the four-state check of the final netlist (``four_state_netlist_cut``), which passed on all four.

A second clean clone of commit a9cc52a built every stage while the first run's sign-off was still running, and its first two sign-off runs started beside the first run's two. It was stopped to avoid running four sign-off runs side by side, which had run out of memory with three at release 1.3, and started again in the same folder once the first run had finished.

Second run, commit a9cc52a
--------------------------

``make signoff`` in the clone of the release commit, with every stage already built there, signed off the four configurations two at a time and ran the own checks. The four final DEF files have the SHA-256 figures above.

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       4 of 4 items passed, 69 s
   PASS  record       17 of 17 items passed, 0 s
   12 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed

``signoff run signoff/kidwelly_sde48.toml --release`` then ran in the same clone, beside the sign-off of release 1.3:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1300 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 92 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels

CI (``bash .ci/run`` in a fresh clone of commit a9cc52a with an empty HOME and an empty build folder) passed its 14 steps in 19 minutes, beside the second run's sign-off.
