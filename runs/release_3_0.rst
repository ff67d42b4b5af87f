Release 3.0
===========

Release 3.0 is the speed grade ``kidwelly_sde_100mhz``: release 1.4 of ``kidwelly_sde`` laid out and signed off with ``core_clk`` at 10.0 ns. Its layout is that of the closure run of commit b9a17fa (run record "Speed grade, closure"), and the SHA-256 of its final DEF is ``77f70c731084333a6da0fc76d05aeee0f7e7c7747368fc58a6a6b78909a6c82e``. Release 1.4 stays the 81 MHz part, and releases 1.1 to 1.3 and 2.0 stay buildable.

``make DESIGN=kidwelly_sde_100mhz handoff`` compares the rebuilt final DEF with the checksum above, as it does for releases 1.4 and 2.0.

Sign-off of the release bars
----------------------------

``signoff run signoff/kidwelly_sde_100mhz.toml --release`` in the working tree of commit 6c3e711, with the lock compared and the rows of the ``--record`` run of commit b9a17fa in ``runs/signoff.csv``, gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kidwelly_sde_100mhz: 31 passed; not applicable: frozen, rebuilt, levels

Clean clone, commit b854da5
---------------------------

A clone of commit b854da5 with an empty build folder ran ``make signoff`` at eight threads on 2026-12-24 from 15:19 to 17:25 UTC (2 h 6 min; the layouts, proofs and hand-off views took about 34 min, to the last proof at 15:53, the six sign-off runs, two at a time, about 78 min, to 17:12, and the own checks 13 min, the last 6 of them beside the ``--release`` run below). It rebuilt every layout, and each final DEF equals its record:

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Final DEF, SHA-256
   * - 1.1
     - ``signoff/kidwelly_sde.toml``
     - ``f89a452f77c00b5d...``, equal to run record "Release 1.1"
   * - 1.2
     - ``signoff/kidwelly_sde_eco1.toml``
     - ``e68fe2d3eaffc893...``, equal to run record "Release 1.2"
   * - 1.3
     - ``signoff/kidwelly_sde_eco2.toml``
     - ``fd8173a5bbf7c7c6...``, equal to run record "Release 1.3"
   * - 2.0
     - ``signoff/kidwelly_sde48.toml``
     - ``2dffc579c182a0cb...``, equal to run record "Release 2.0"
   * - 1.4
     - ``signoff/kidwelly_sde_main.toml``
     - ``eddd47d2dda12814...``, equal to run record "Release 1.4"
   * - 3.0
     - ``signoff/kidwelly_sde_100mhz.toml``
     - ``77f70c731084333a...``, equal to this record

The fold proof gave EQUIVALENT and its bad case NOT-EQUIVALENT, the abstract comparisons of releases 1.4 and 3.0 passed and failed both of their cases, the grade's scan chains shifted before its chain order was written, and the proofs of the final netlists of releases 1.4 and 3.0 gave EQUIVALENT. Sign-off of the six configurations (in a clone, with no lock to compare, ``lock`` is not applicable; the working-tree ``--record`` run compared it):

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_main: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_100mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table:: Sign-off figures in the clone
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - ``kidwelly_sde``
     - +1.055
     - +0.081
     - 168.0
   * - ``kidwelly_sde_eco1``
     - +1.053
     - +0.080
     - 168.0
   * - ``kidwelly_sde_eco2``
     - +1.053
     - +0.080
     - 168.0
   * - ``kidwelly_sde48``
     - +1.060
     - +0.128
     - 131.9
   * - ``kidwelly_sde_main``
     - +1.310
     - +0.108
     - 166.6
   * - ``kidwelly_sde_100mhz``
     - +0.412
     - +0.100
     - 208.8

The own checks passed on all six layouts: 12 of 12 for release 1.1 and 13 of 13 for each of the five others. For the grade they read ``core_clk`` insertion 3.532 ns and skew 0.264 ns, ``ring_clk`` 1.793 ns and 0.197 ns, 227 spare groups of 3,178 cells (8.306% of the cell area) with the farthest logic cell 145.89 um from an unused ``sdfrtp``, as in the working tree.

``signoff run signoff/kidwelly_sde_100mhz.toml --release`` in the same clone, with its own output folder (17:19 to 17:50 UTC), gave the lines below (excerpt). With no lock in the clone, ``lock`` was not applicable; the working-tree ``--release`` run above compared it.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kidwelly_sde_100mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels

The tag ``release-3.0`` is set on commit b854da5.

An earlier clean clone, of commit 6c3e711, rebuilt the same six checksums, but its sign-off stopped on a full disk after release 1.1's run had passed (older clones' build folders filled it; release 1.2's run ended in an error of its ``drc`` check and the other runs and own checks without a verdict). Those folders were removed before the clone of commit b854da5.

A second clean clone of commit b854da5, on a replaced machine of the same kind (15 cores, 47 GB), ran ``make signoff`` from 18:51 UTC the same day. It rebuilt the same six checksums; the fold proof gave EQUIVALENT and its bad case NOT-EQUIVALENT, and the proofs of the final netlists of releases 1.4 and 3.0 gave EQUIVALENT, with the build part done at about 19:55 (62 min, slower than the first clone's 34 min). Its sign-off gave ``SIGNOFF PASS`` for ``kidwelly_sde`` (29 passed), ``kidwelly_sde_eco1`` (31) and ``kidwelly_sde48`` (30), each run taking 40 to 50 minutes; the machine was then shut down with the runs of ``kidwelly_sde_eco2``, ``kidwelly_sde_main`` and ``kidwelly_sde_100mhz`` unfinished, so this second clone has no verdict for those three. The verdicts it reached equal the first clone's.

CI (``bash .ci/run`` in a fresh clone of commit 45733e4, empty HOME and build folder) passed 15 of 15 steps in 16 min 13 s. In a fresh clone of commit c50ce50, the same way, on the replaced machine, it passed 15 of 15 steps in 19 min 39 s (1,179 s).
