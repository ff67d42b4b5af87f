Release 2.0.1
=============

Release 2.0.1 is commit 32a6faf (tag ``release-2.0.1``), the hand-off of release 2.0's layout of ``kidwelly_sde48`` with timing views that define the cell ``kidwelly_sde48``. The layout, and with it the GDS, abstract, netlist and parasitics, is release 2.0's: the SHA-256 of its final DEF is ``2dffc579c182a0cba51f09cd2de24cb7a11f2123219c7bf12c0ee0724d01cd80`` (run record "Release 2.0"). ``REVISION`` reads 0x0020, as in release 2.0, since the silicon is the same.

The fault in release 2.0's views
--------------------------------

The timing view step passed the constant ``-cell_name kidwelly_sde`` and the library name ``kidwelly_sde_CORNER`` to the view writer for every block, so the three Liberty views of ``kidwelly_sde48`` defined ``cell ("kidwelly_sde")`` in libraries ``kidwelly_sde_ss_100C_1v60``, ``kidwelly_sde_tt_025C_1v80`` and ``kidwelly_sde_ff_n40C_1v95``, while the delivered netlist, the LEF macro and the GDS cell are ``kidwelly_sde48``. A chip netlist that instantiates ``kidwelly_sde48`` and is read with such a view links a black box with only a warning, and every path into and out of the block goes untimed. The model check wrote its wrapper netlist with the same constant, ``kidwelly_sde u_block``, so it linked the wrongly named view and passed. The views of releases 1.1 to 1.4 and 3.0 were not affected, since their top is ``kidwelly_sde``.

Now the view step and the model check take the block's top from the build (``DESIGN``) and stop if the layout's top differs. The model check stops with a ``CHECK model_check FAIL`` line unless the view defines exactly one cell, named after the top, and the wrapper's instance links to it. Its bad case, ``make model-check-case``, renames the cell of the slow view to the other block's name and must see the model check fail; it runs among the own checks of every final layout (``model_check_cell_case``).

Before and after the correction
-------------------------------

The layout of release 2.0 was rebuilt from an empty build folder at eight threads on 2026-12-25 (04:21 to 04:39 UTC), and ``make handoff`` found its final DEF equal to the checksum above (``CHECK base PASS``).

With the view and model check scripts of commit 1d5fc9b and the bad case of commit 643e0f5 (``make DESIGN=kidwelly_sde48 model-check model-check-case``), the views defined ``cell ("kidwelly_sde")``, the model check passed them within 0.003 ns (ss), 0.001 ns (tt) and 0.002 ns (ff), and the bad case failed:

.. code-block:: text

   CHECK model_check_cell_case FAIL: the model check of kidwelly_sde48 did not fail a view of cell kidwelly_sde (exit 0)

With the scripts of commit 2c57cd0 the three views define ``cell ("kidwelly_sde48")`` in libraries ``kidwelly_sde48_ss_100C_1v60``, ``kidwelly_sde48_tt_025C_1v80`` and ``kidwelly_sde48_ff_n40C_1v95``, and:

.. code-block:: text

   FIGURE model_check_largest_difference ss_100C_1v60 0.003 ns, view of cell kidwelly_sde48
   FIGURE model_check_largest_difference tt_025C_1v80 0.001 ns, view of cell kidwelly_sde48
   FIGURE model_check_largest_difference ff_n40C_1v95 0.002 ns, view of cell kidwelly_sde48
   CHECK model_check FAIL: the view defines the cells {kidwelly_sde}, not kidwelly_sde48
   CHECK model_check_cell_case PASS: the model check of kidwelly_sde48 fails a view of cell kidwelly_sde

The chip-level reading of the fault was repeated in OpenSTA 3.1.0 with a top ``chip`` that instantiates ``kidwelly_sde48`` (the model check's wrapper, renamed), ``core_clk`` at 12.345 ns, 4.9 ns of input delay on ``vid_*`` and 6.2 ns of output delay on ``disp_*``. With the new slow view it linked and ``report_checks`` gave a path to ``u_block/vid_valid`` (slack 6.09 ns) and one to ``disp_valid`` (5.34 ns). With the same view and its cell renamed to ``kidwelly_sde`` it printed ``Warning 198: chip.v line 28, module kidwelly_sde48 not found. Creating black box for u_block.`` and ``No paths found.`` for both.

The views of a ``kidwelly_sde`` top keep their names: the slow view of release 1.4's layout, rebuilt to its recorded DEF (``eddd47d2...``), written with the scripts of commit 1d5fc9b and of commit 2c57cd0, is the same file (SHA-256 ``9d0215ef...``). On that layout the model check gave 0.006 ns (ss), 0.003 ns (tt) and 0.001 ns (ff), and on release 3.0's layout, rebuilt to its recorded DEF (``77f70c73...``), 0.004, 0.003 and 0.001 ns, the figures of run record "Speed grade, closure". On both the bad case, a view of cell ``kidwelly_sde48``, made the model check fail as it must. Release 1.1's layout was not rebuilt in this session; its model check and bad case first run in the next ``make signoff``.

Sign-off and own checks, commit 2c57cd0
---------------------------------------

``signoff run signoff/kidwelly_sde48.toml`` on the rebuilt layout, with the lock compared and the rows of release 2.0's ``--record`` run in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7.7358e+06 ... cell_area_um2=3.0652e+05 ... power_mw=131.93 period_ns=12.345 setup_slack_ns=1.0596 hold_slack_ns=0.12765 ...
   SIGNOFF PASS kidwelly_sde48: 31 passed; not applicable: frozen, rebuilt, levels

``make DESIGN=kidwelly_sde48 checks`` with the scripts of commit 94f7635 then passed 15 of 15, the model check and its bad case among them. The first try, at commit 2c57cd0, failed the bad case on a missing view, which make had removed as an intermediate file after the model check; commit 94f7635 makes the case depend on the view itself.

Hand-off files
--------------

``make DESIGN=kidwelly_sde48 handoff`` at commit 2c57cd0 wrote the folder with the abstract check, the outline comparison and the release checksum passed. SHA-256 of the files that identify the release:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``kidwelly_sde48_ss_100C_1v60.lib``
     - ``546937f74a4554057e0619399348a7337d9896b8df27c93c83ecb6006465c223``
   * - ``kidwelly_sde48_tt_025C_1v80.lib``
     - ``4079a82e9a8224a1fc772b2a1f31b45037e8614afcf2c11cae31a44f5b189693``
   * - ``kidwelly_sde48_ff_n40C_1v95.lib``
     - ``24aabd1470bac11060ee5994b5f237b83326af204cd1ed940e6b6dd14a8ad451``
   * - ``kidwelly_sde48.gds``
     - ``a90fc44a7c5418522d96430ff9bae1a64f858c76b3f966312b2b8aa5f8112ecc``
   * - ``kidwelly_sde48.lef``
     - ``58d6aa664b0e2f4d2fe1c0bfd3c96e29f12ade054e21e5f91db0aee29a213cb7``
   * - ``kidwelly_sde48.v``
     - ``0de55bb591121e0fa7ae9c9add7753fc4d61d9a55ac4f944fc5c1811329dd17b``

Against release 2.0's hand-off
------------------------------

A worktree of tag ``release-2.0`` (commit a9cc52a), started from a copy of this build folder, ran ``make DESIGN=kidwelly_sde48 handoff`` on 2026-12-25, ending at 05:14 UTC. Its flow redid the extraction and the ECO stage from the routed database, and its final DEF has the checksum above. Its three views define ``cell ("kidwelly_sde")`` in libraries ``kidwelly_sde_CORNER``, as stated above. Against the folder of commit 2c57cd0:

.. list-table::
   :header-rows: 1

   * - Files
     - Comparison
   * - ``.lef``, ``.v``, ``_pins.csv``, ``_spares.csv``, ``_func.sdc``, ``_shift.sdc``
     - equal, byte for byte
   * - the three SPEF files
     - equal but for the ``*DATE`` line
   * - ``.gds``
     - equal as a layout (KLayout's ``LayoutDiff``, 354 cells on each side); the bytes differ in the structures' time stamps
   * - the three Liberty views
     - equal once ``kidwelly_sde48`` is written as ``kidwelly_sde`` in release 2.0.1's, so only the library and cell names changed

Release bars and CI, commit 32a6faf
-----------------------------------

``signoff run signoff/kidwelly_sde48.toml --release`` in the working tree of the release commit, on the same layout and with the lock compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  faults       4 of 4 items passed, 88 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde48: 31 passed; not applicable: frozen, rebuilt, levels

CI (``bash .ci/run`` in a fresh clone of commit 32a6faf with an empty HOME and an empty build folder, beside the run above) passed its 15 steps in 20 min 24 s (1,224 s).

Clean clone, commit febde51
---------------------------

A clone of commit febde51, the run record after the release commit with nothing that the flow reads changed, with an empty build folder and an empty HOME, ran ``make signoff`` at eight threads on 2026-12-25 from 05:40 to 07:56 UTC (135 min). Every layout was rebuilt to the final DEF of its run record (1.1 ``f89a452f...``, 1.2 ``e68fe2d3...``, 1.3 ``fd8173a5...``, 2.0 ``2dffc579...``, 1.4 ``eddd47d2...``, 3.0 ``77f70c73...``), the fold proof gave EQUIVALENT and its bad case NOT-EQUIVALENT, and the final netlists of releases 1.4 and 3.0 EQUIVALENT. The three views of ``kidwelly_sde48`` have the SHA-256 figures of the table above.

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_main: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_100mhz: 30 passed; not applicable: lock, frozen, rebuilt, levels

The own checks passed 14 of 14 for release 1.1, 13 of 13 for each ECO and 15 of 15 for releases 2.0, 1.4 and 3.0. The model check's largest differences (ss, tt, ff) were 0.005, 0.001 and 0.002 ns for release 1.1, 0.003, 0.001 and 0.002 ns for ``kidwelly_sde48``, 0.006, 0.003 and 0.001 ns for release 1.4 and 0.004, 0.003 and 0.001 ns for release 3.0, and its bad case failed the model check on each of the four. The lock was not applicable in the clone; the working-tree runs above compared it.
