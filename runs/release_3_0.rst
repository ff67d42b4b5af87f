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

Clean clone, commit 6c3e711
---------------------------

A clone of commit 6c3e711 with an empty build folder ran ``make signoff`` at eight threads. It rebuilt every layout, and each final DEF equals its record:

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

The fold proof gave EQUIVALENT and its bad case NOT-EQUIVALENT, the abstract comparisons of releases 1.4 and 3.0 passed and failed both of their cases, and the proofs of the final netlists of releases 1.4 and 3.0 gave EQUIVALENT. Of the six sign-off runs, release 1.1's configuration ended ``SIGNOFF PASS`` (29 passed; not applicable: lock, frozen, rebuilt, levels, faults). Then the machine's disk filled, with older clones' build folders taking most of it: release 1.2's run ended in an error of its ``drc`` check, release 1.3's in errors from its first checks, the three others ended without a verdict, and every own check stopped at its first folder ("No space left on device"). The older folders were removed. A second start of ``make signoff`` in the same clone was stopped after a minute, because the session had to end, so the clean clone has no sign-off verdict for five of the six configurations, and the tag ``release-3.0`` is not set. This stays open.

CI (``bash .ci/run`` in a fresh clone of commit 45733e4, empty HOME and build folder) passed 15 of 15 steps in 16 min 13 s.
