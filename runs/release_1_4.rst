Release 1.4
===========

Release 1.4 is commit 2635673, a new layout of ``kidwelly_sde`` from the main line that replaces release 1.3 at the chip top. Its layout is that of commit c5c0270 (run record "Release 1.4, closure of the respin"), since nothing that the flow reads changed after it, and the SHA-256 of its final DEF is ``eddd47d2dda12814a16fd89f64a8ef9e1e8e31d52258972a56d075980f5c0665``. Release 1.3 stays buildable, and release 2.0 stays the release of ``kidwelly_sde48``.

Clean clone, commit 2635673
---------------------------

A clone of the release commit with an empty build folder built every stage at eight threads with ``make signoff``: releases 1.1 to 1.3 from the release 1.1 tree and its two ECOs, the derivative, the respin, the fold proof with its bad case, the respin's hand-off with its abstract comparison, and the proof of its final netlist. Each rebuilt final DEF equals its run record:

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
     - ``eddd47d2dda12814...``, equal to the closure run

.. code-block:: text

   CHECK base PASS                      (release 1.1 before eco1, release 1.2 before eco2, release 1.3 in make handoff)
   Verdict: EQUIVALENT (exit 0)         make fold
   Verdict: NOT-EQUIVALENT (exit 1)     make fold-bad
   fold proof fails the second REVISION bit: expected
   CHECK abstract_equal PASS            release 1.4 against release 1.3
   abstract comparison fails the case pin_moved: expected
   abstract comparison fails the case opening_closed: expected
   Verdict: EQUIVALENT (exit 0)         make DESIGN=kidwelly_sde_main equiv-final

``make signoff`` then signed off the five configurations two at a time and ran the own checks of the five layouts (the second start, 04:17 to 05:57 UTC, with every stage built by the first). In the clone, with no lock to compare, ``lock`` was not applicable; the working-tree ``--record`` run compared it.

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_main: 30 passed; not applicable: lock, frozen, rebuilt, levels
   12 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed
   13 passed, 0 failed

The last five lines are the own checks of releases 1.1, 1.2, 1.3, 2.0 and 1.4. On release 1.4 the clock check read 3.519 ns of mean insertion and 0.314 ns of skew within the window of 3.45 to 3.55 ns, and the spare check 243 groups, 9.444% of the standard-cell area and 143.57 um at the farthest logic cell, as in the working tree.

``signoff run signoff/kidwelly_sde_main.toml --release`` ran in the same clone beside the sign-off of release 1.4:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 354 s
   PASS  drc          3 of 3 items passed, 1843 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 90 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde_main: 30 passed; not applicable: lock, frozen, rebuilt, levels

CI (``bash .ci/run`` in a fresh clone of commit 2635673 with an empty HOME and an empty build folder) passed its 14 steps in 18 minutes 46 seconds, with the respin's flow through placement, ``--early`` and placed checks in place of release 1.1's (design review DR-37).

Build identity
--------------

``make -n`` printed no overriding-recipe warning for ``DESIGN=kidwelly_sde_main handoff``, ``DESIGN=kidwelly_sde_main equiv-final``, ``DESIGN=kidwelly_sde48 handoff``, ``handoff`` or ``fold fold-bad`` in the working tree of commit 2635673. Before the fold proof moved to ``build/fold``, ``make -n DESIGN=kidwelly_sde_main place`` warned ``overriding recipe for target 'build/kidwelly_sde_main/1_synth.v'`` and the same for its ``equiv.stamp`` (design review DR-34). The respin's abstract reads ``MACRO kidwelly_sde``.

Note that ``make -n signoff`` is no dry run: make runs every recipe line that calls ``$(MAKE)`` even with ``-n``, and the sign-off recipe is one such line. A first attempt to show its warnings started the sign-off runs of releases 1.1 and 1.2 in the working tree. Stopping them by their command line also stopped the clean clone's first two sign-off runs, which had the same command line, three minutes in. Its ``make signoff`` was started again in the same folder with every stage already built.
