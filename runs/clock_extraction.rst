Clock extraction against sign-off
=================================

The ECO stage aims the core_clk root delay at a mean register arrival of 3.5/1.02 ns, because its own extraction reads the clock tree about 2% faster than sign-off's. This run found the cause. The place-and-route tool's extraction keeps no coupling between parallel wires on different layers, while sign-off's extraction (OpenROAD's ``extract_parasitics``, as its parasitics report shows) counts it. With the same rules file, OpenROAD's extraction reads the clock tree within 0.11% of sign-off's.

All figures come from the layout of commit 8a6e3c9 (``6_final.def`` of its build, and sign-off's ``ss_100C_1v60.spef`` of the full run on it). The tables were measured by ``make clock-extraction`` at commit bd59512. The other readings (the DEF extracted by the place-and-route tool, OpenROAD without via resistance, the routed layout before the ECO, the option trials and the coupling factors) ran the same two Tcl scripts by hand on the same build, the option trials with an earlier form of ``flow/extract.tcl`` that passed extra options. Each SPEF is timed on the same layout with the ss_100C_1v60 Liberty, the SRAM's typical view, the functional constraints and propagated clocks, without derates. The reading is the mean rise arrival at the clock pins of the 4,975 edge-triggered core_clk registers, macros left out. On sign-off's SPEF it equals the clock-tree check's 3.471 ns.

Readings
--------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean arrival (ns)
     - Against sign-off
     - Skew (ns)
     - Couplings left out (ns)
   * - flow, ``6_final.spef`` (place-and-route tool, max rules)
     - 3.3968
     - -2.13%
     - 0.427
     - 3.1586
   * - sign-off, ``ss_100C_1v60.spef``
     - 3.4709
     -
     - 0.458
     - 3.1549
   * - OpenROAD ``extract_parasitics``, max rules, the platform's via resistance
     - 3.4672
     - -0.11%
     - 0.456
     - 3.1515
   * - OpenROAD, max rules, no via resistance (as the technology LEF gives)
     - 3.4657
     - -0.15%
     - 0.456
     -

The place-and-route tool's own timer reads 3.3970, 3.4710 and 3.4672 ns on the first three SPEFs, so the timer plays no part. The ECO stage's own reading (both corners loaded with the max and min SPEFs of each extraction, the flow's constraints, sign-off's mean arrival with derates) gives:

.. list-table::
   :header-rows: 1

   * - Parasitics, slow and fast
     - ECO reading (ns)
     - Against sign-off
   * - flow, ``6_final.spef`` and ``6_final.min.spef``
     - 3.3973
     - -2.13%
   * - sign-off, ``ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef``
     - 3.4712
     -
   * - OpenROAD, max and min rules, the platform's via resistance
     - 3.4675
     - -0.11% With the couplings left out (``read_spef -coupling_reduction_factor 0``) the flow's and sign-off's readings agree within 0.12%, so the whole gap lies in the coupling capacitance.

On the routed layout before the ECO (``6_1_route.def`` of the same build), the place-and-route tool's extraction reads 3.3956 ns and OpenROAD's 3.4668 ns, the same 2.1% apart. Sign-off has no SPEF of that layout.

Clock nets
----------

The 760 core_clk nets, summed over each SPEF (``compare_parasitics.py``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Flow
     - Sign-off
     - Ratio
   * - total capacitance (fF)
     - 22,683
     - 22,290
     - 0.983
   * - ground capacitance (fF)
     - 16,318
     - 14,437
     - 0.885
   * - coupling capacitance (fF)
     - 6,365
     - 7,852
     - 1.234
   * - resistance (ohm)
     - 197,842
     - 208,354
     - 1.053

The totals hide the trunk. Of the 25 largest core_clk nets, mostly met3 and met4 wiring of the upper tree, 24 carry more capacitance in sign-off's SPEF (13% more at the median, 23% at most), while most short nets carry less (the median net of all 760 has 11% less). Over the whole design, coupling is 171.1 pF in the flow's SPEF and 198.5 pF in sign-off's, ground 334.7 and 285.6 pF.

Along the paths to the registers, sign-off's reading is 58 ps later in cell delays and 15 ps later in wire delays, and 70 of the 74 ps arise in the first ten stages from the port. Each share of the clock nets' parasitics was then brought on its own to sign-off's per-net totals in the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - Share scaled to sign-off's
     - Mean arrival (ns)
     - Change (ps)
   * - none
     - 3.3968
     -
   * - resistance
     - 3.4014
     - +4.6
   * - ground capacitance
     - 3.3893
     - -7.5
   * - coupling capacitance
     - 3.4701
     - +73.3
   * - all capacitance
     - 3.4625
     - +65.7

Single wires
------------

Each layout holds one 100 um wire with other wires beside, under or over it, extracted alone by both tools with the max rules:

.. list-table::
   :header-rows: 1

   * - Wire and surroundings
     - Place-and-route tool, ground + coupling (fF)
     - OpenROAD, ground + coupling (fF)
   * - met3 alone
     - 9.78 + 0
     - 9.76 + 0
   * - met3 between two met3 wires at 0.3 um
     - 2.09 + 22.17
     - 2.06 + 22.17
   * - met3 over 48 crossing met2 wires
     - 11.75 + 0
     - 11.58 + 0
   * - met3 right over a met1 wire
     - 11.77 + 0
     - 9.76 + 4.36
   * - met3 with a met1 wire 1 um aside
     - 10.28 + 0
     - 9.76 + 3.16
   * - met3 with six met1 wires 0.68 to 1.36 um aside
     - 10.94 + 0
     - 9.76 + 10.83
   * - met3 under a met5 signal wire
     - 10.16 + 0
     - 9.76 + 5.54
   * - met3 under a 1.6 um met5 supply stripe
     - 10.16 + 0
     - 9.46 + 0
   * - met4 with a met2 wire 1 um aside
     - 9.56 + 0
     - 9.25 + 2.63

Wires alone, wires beside wires on the same layer and crossings agree within 3%. A wire that runs parallel to a signal wire on another layer gets its coupling from OpenROAD and almost nothing from the place-and-route tool. Horizontal clock wires on met3 run along met1 signal wires, which also run horizontally, and vertical ones on met4 along met2, so the flow's extraction misses that coupling wherever the trunk passes over signal wiring.

Ruled out
---------

- Rules and corner: both extractions read ``rules.openrcx.sky130A.max.calibre`` with model 0, which is its only model.
- Via resistance: sign-off's extraction differs from OpenROAD's without via resistance only in its cut resistances, and reads 5.2 ps later (3.4709 against 3.4657 ns). The place-and-route tool sets its own cut resistance from the via sizes when the LEF has none.
- Wire widths: both read the same DEF. The clock rule ``CTS_NDR_0`` keeps the default widths on met3 and met4 (0.30 um) and only widens the spacing. The place-and-route tool's extraction of the DEF reads 3.3952 ns against 3.3968 ns from its database.
- Pin loads: both SPEFs are written with ``PIN_CAP NONE`` and timed with the same Liberty.
- Coupling treatment: both timers ground the couplings at their full value by default.
- The extraction options of the place-and-route tool: a wider reach for neighbours, a deeper context, a lower coupling threshold, exact pricing and its older engine versions added none of the missing coupling.

Change to the flow
------------------

The flow's reading matches sign-off's within 0.11% when its parasitics come from OpenROAD's ``extract_parasitics`` with the same rules and the platform's via resistance (``flow/extract.tcl``). The ECO stage then reads those SPEFs by ``read_spef -corner`` in place of its own extraction and aims at 3.5 ns. The hand-off SPEFs of the final stage come from the same extraction. A coupling factor of 1.25 on the flow's own SPEF, read in the place-and-route tool's timer, gives 3.4559 ns (-0.43%), but it also scales the same-layer couplings that are already right and every data net. OpenROAD's ``read_spef`` took factors of 1.2 and 1.3 as 1.

Not checked
-----------

The fast corner with the min rules, and hold, were not compared. Data nets lose the same kind of coupling in the flow's extraction, and its effect on the slack at the ECO stage was not measured. Only the slow corner of one layout was compared with sign-off, and ring_clk was not timed.
