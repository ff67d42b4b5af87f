ECO eco1
========

The ECO eco1 adds the revision register and the spare groups to the final layout of release 1.1 (specification, Release 1.2). These runs were made on the layout of release 1.1 rebuilt in the working tree, whose final DEF had the recorded SHA-256 each time.

Group count
-----------

The spare plan covers the logic cells' 10 um bins with groups of a chosen radius and then adds a group at any logic cell still farther than 150 um from a spare of some kind. The radius decides how many groups the second step adds, because a group's cells spread over tens of microns around its centre.

.. list-table::
   :header-rows: 1

   * - Radius of the cover
     - Groups of the cover
     - Groups added
     - Groups in all
     - Largest spread of a group
   * - 110 um
     - 172
     - 0
     - 172
     - 42.1 um
   * - 120 um
     - 149
     - 0
     - 149
     - 37.6 um
   * - 130 um
     - 130
     - 3
     - 133
     - 44.1 um
   * - 140 um
     - 119
     - 52
     - 171
     - 32.1 um
   * - 150 um
     - 109
     - 83
     - 192
     - 49.9 um

The radius counts in whole bins, so 125 um gives the groups of 120 um and 135 um those of 130 um. The flow keeps 130 um. The 133 groups take 18,971 um2, 5.1% of the standard-cell area. Most groups beyond the estimate of 80 stand along the macros' edges, where the SRAM input buffers of release 1.1 and the port buffers are the only logic within reach (integration notes, Spare cells).

Repair of the revision logic
----------------------------

In the first run the revision cells stood together at the mean place of the ring's pipeline registers, which lie in two clusters 200 um apart. The decode's inputs from the far cluster then came over long nets, and the repair stage found slew misses of up to 1.11 ns against 1.0 ns:

.. code-block:: text

   u_register_ring.eco1_request_low/D      1.00    1.11   -0.11 (VIOLATED)
   u_register_ring.first_start$_DFF_P_/Q    1.00    1.11   -0.11 (VIOLATED)

Its five buffers then failed to legalize (DPL-0036), since the repair stage had locked every placed cell, the fill cells too, so they could not be removed. Each revision cell is now placed at the mean place of the cells on its nets, in the order of its connections, and legalized alone, and the repair stage removes the fill before it locks the other cells. One slew miss remains (``eco1_address_low``, a ``nor3_1`` driving the select gate), which repair mends with one buffer.

In the same run hold repair added four buffers to lane nets of the ACS row and rerouted a clock leaf net, although hold was met at +0.078 ns, because it pads endpoints that meet hold narrowly. The repair stage now runs timing repair only where the slack is negative, and adds nothing in either mode.

Sign-off
--------

The first sign-off run stopped at reading the final netlist: each new net had the name of the cell that drives it, which Verilog does not allow. The nets are now named ``revision_*``. The frozen check then listed the 399 spare flip-flops and clock gates as added to the clock tree, although their clock pins are on their group's tie net. They stand under ``except`` in the ECO's configuration with that reason, and the project's clock-tree check judges insertion and skew. The fill cells that gave way to new cells are not counted as changes by the frozen check, so no fill cell is listed.

The figures of the final layout are those of Release 1.2 (run record Release 1.2).

Base check
----------

Make stops before the ECO's first stage when the rebuilt layout of release 1.1 differs from the recorded one. It was run once on a copy of the final DEF with one fill cell moved by a site, given to the ECO's rules as its base:

.. code-block:: text

   FIGURE base_def_sha256 56547b66ddd391e4fed4b0a2dd86137f2039c7bdfa0edb712915399aaa5a0092
   FIGURE base_def_sha256_recorded f89a452f77c00b5daa1b33c953b4e3b731fa74b2f0cddb98ef352deffd768ff8
   MISS base: /tmp/basedemo/6_final.def is not the recorded final layout of runs/release_1_1.rst
   CHECK base FAIL
   make: *** [tools/eco1.mk:36: /tmp/basedemo/eco1/reports/base_check.rpt] Error 1

No plan, edit or later stage ran. The check's case in ``make checks-cases`` gives it another DEF as well.
