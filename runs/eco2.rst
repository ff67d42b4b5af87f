ECO eco2
========

The ECO eco2 makes ``STATUS`` bit 6 and ``REVISION`` 0x0013 from spare cells of release 1.2 and new metal (specification, Release 1.3). These runs were made on the layout of release 1.2 rebuilt in the working tree, whose final DEF had the SHA-256 recorded in the run record of release 1.2 each time.

Plan and edit
-------------

The plan found each decode net of release 1.2 that the change reuses as exactly one or two nets of the netlist, from 2,048 random requests of which 1,122 were not node requests and 109 were ``STATUS`` writes:

.. code-block:: text

   node_request: _00910_ net4741
   node_request_n: _00908_ net4742
   status_write: _01126_
   status_address: _01072_
   address_upper: _00904_
   ring_data6: ring_in_data[6] net34 net36 net9811

It took the nearest spares that keep their kind's reach. The nearest sdfrtp spares to the answer register would each have left a logic cell more than 150 um from any unused one, so the register is ``spare_112_flop_reset``, 113 um away:

.. code-block:: text

   spare register: spare_112_flop_reset 113.0 um from u_register_ring.first_data\[6\]$_DFF_P_, reach of the 132 left 146.91 um
   spare decode_upper: spare_114_nor2 67.0 um from u_register_ring.first_data\[6\]$_DFF_P_, reach of the 132 left 149.68 um
   spare select: spare_110_and2 149.7 um from u_register_ring.first_data\[6\]$_DFF_P_, reach of the 131 left 144.86 um
   chain link: u_register_ring.transfer_clear_mask\[2\]$_DFFE_PP_ -> u_register_ring.transfer_clear_mask\[3\]$_DFFE_PP_, 109.8 um longer, clock clknet_leaf_2_ring_clk

The first plan put the register between the first stages of the acknowledge and ready synchronizers, the link of least added length. The plan now leaves out synchronizer registers, so that no first stage drives more than its second stage and a scan mux. The edit touched 27 nets, 18 of them with wires, and the scratch routing of those 27 nets, with the 40,392 others held as 759,737 special shapes, ended with no router violation in under three seconds. Every other net of the spliced layout is the same text in the DEF as in release 1.2, and the components, special nets, pins and blockages are unchanged.

Timing
------

The timing stage found every path through a used spare met at both corners, so no spare buffer was needed:

.. code-block:: text

   eco2 timing: core_clk mean arrival 3.579 ns
   worst slack max 1.050
   worst slack min 0.078
   eco2 register spare_112_flop_reset/SCD min slack 0.316 ns
   eco2 register spare_112_flop_reset/D min slack 0.494 ns
   eco2 answer spare_112_mux2 max slack 13.693 ns

First sign-off
--------------

The first sign-off run of the layout failed on the bench, coverage, mutants and gate simulation, because the bench patch of the release was not yet written and the bench of release 1.2 checks ``REVISION`` against 0x0012 (``REVISION answered 0013, expected 0012``). It also failed on the frozen check, whose ``except`` named another spare register, and on the record, which had no rows for the configuration. Every layout check passed: DRC, LVS, antennas, routing, timing, equivalence and the goals. The frozen check found no change to the base layers, placement, ports, pins, pin order or outline and one to the clock tree, the used register:

.. code-block:: text

   fail clock_tree: 1 changes: spare_112_flop_reset (was on spare_112_tie.LO, is on clkbuf_leaf_2_ring_clk.X)

``except`` now names ``spare_112_flop_reset``. ``nets_rerouted`` was 27, the nets whose connections changed.

core_clk insertion
------------------

On sign-off's slow-corner extraction the core_clk mean insertion delay went from 3.583 ns to 3.584 ns, the earliest register from 3.347 ns to 3.352 ns and the skew from 0.488 ns to 0.483 ns. No core_clk wire moved, since every net of release 1.2 but the 18 with new or lost pins keeps its DEF text. The arrivals moved through coupling to the new wires. Clock pins of the branch that clocks the registers beside the ring arrive later, up to 8.5 ps at the leaves:

.. list-table::
   :header-rows: 1

   * - Net
     - Capacitance change (fF)
     - Arrival change at its pins (ps)
   * - ``clknet_8_4_0_core_clk``
     - +0.57
     - +1.1
   * - ``clknet_9_11__f_core_clk``
     - +0.74
     - +5.6
   * - ``clknet_9_10__f_core_clk``
     - +0.32
     - +3.6
   * - ``clknet_leaf_51_core_clk``
     - +0.94
     - +7.7
   * - ``clknet_leaf_55_core_clk``
     - +0.09
     - +8.5

Those leaves hold the ring's neighbours in the core domain, which are among the earliest registers of the tree, so the minimum rose and the skew fell. Two routings were tried to keep the new wires away. With a keep-out of one track pitch beside every held clock wire on its own layer, the capacitance of ``clknet_leaf_51_core_clk`` rose by 0.12 fF in place of 0.94, but that of ``clknet_8_4_0_core_clk`` by 1.15 fF, the mean on the flow's extraction stayed 3.579 ns, and one antenna violation appeared. With keep-outs around the core_clk trunk on its own layer and the layers above and below, the leaves 51 and 52 still arrived 8.0 and 6.8 ps later, the routed length grew from 3,606 to 4,004 um, and the antenna violation stayed. A keep-out around the leaf nets too left global routing congested, since it covered pins of the new connections. The new wires must cross the tree near the ring, so the layout without keep-outs is kept, and the shift of 1 ps in the mean and 5 ps at the earliest register is listed.

Sign-off of the layout
----------------------

With the bench patch in place and ``except`` corrected, ``signoff run signoff/kidwelly_sde_eco2.toml --record`` on the working tree gave ``SIGNOFF PASS`` (31 passed; not applicable: rebuilt, levels, record) and wrote the configuration's rows of ``runs/signoff.csv``. The working tree differed from commit 70ab6e2 only in the label of one used spare in the plan's list, which changes no layout. ``make checks-eco2`` then passed 11 of 11.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 210 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 152 s
   PASS  drc          3 of 3 items passed, 1290 s
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: rebuilt, levels, record
   FIGURE chain_length_ring_clk_8 134
   FIGURE scan_spares_left_out 265
   FIGURE spare_nor2_reach_um 149.680
   FIGURE spares_used 9

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, ss_100C_1v60 (ns)
     - +1.053
     - +1.053
   * - hold, ff_n40C_1v95 (ns)
     - +0.080
     - +0.080
   * - core_clk insertion, skew (ns)
     - 3.583, 0.488
     - 3.584, 0.483
   * - ring_clk insertion, skew (ns)
     - 1.505, 0.050
     - 1.507, 0.052
   * - power (mW)
     - 168.01
     - 168.02
   * - cells added, removed, moved, resized
     - 1,887, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 851
     - 27
   * - spares unused, largest reach (um)
     - 1,862, 149.98
     - 1,853, 149.98
