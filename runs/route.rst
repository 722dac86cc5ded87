Clock tree, routing and GDS
===========================

The flow ran from the placed database at LANES = 4 through the clock tree,
repair in both modes at SS and FF, global and detailed routing, fill and the
GDS merge (``make cts route_global route finish gds``, 7.5 minutes on 8
threads), and signoff's slack, electrical, clocks and routing checks ran on
the final DEF (``--only slack,electrical,clocks,routing``, about 16 minutes).
The whole chain gives the same DEF byte for byte on a second run.

Decisions
---------

The clock tree is estimated on M5, whose resistance is about a third of the
platform's default clock wire value, with BUFx12f in the flops' LVT flavour,
and skew bounded at 30 ps. The pass-through's fences are made exclusive while
the tree is built and restored after it; left inclusive, the tree builder
placed their leaf buffers up to 45 um away and clock slew reached 120 ps.

The SRAM clock pins are taken off before the tree, and after it each SRAM gets
a buffer at its clock pin that shares the input of the nearest ungated leaf.
Placing that buffer beside the leaf instead (60 to 90 um away) clocked the
macro 80 ps late and cost about 900 more hold buffers. Left on the net, the
macros were balanced with the registers by the tree builder of this tool as
well (2,805 hold buffers against 2,902), so the hazard of a separate macro
tree did not appear here.

The first sign-off run on the routed block failed electrical on five pins over
the 320 ps slew limit (worst 355 ps) and on 16 scan_out ports without a
buffer, which placement's port buffering skips because functional mode holds
them constant. The clock tree stage now buffers them, and the global-route
repair keeps a slew margin of 10%.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um\ :sup:`2`)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - other
   * - clock tree
     - 53,377
     - 7,747
     - +34.1
     - +10.0
     - 324 tree buffers, skew 26.7 ps
   * - global route
     - 54,988
     - 7,888
     - +17.2
     - +9.7
     - no overflow
   * - detailed route
     - 55,575
     - 7,935
     - +24.1
     - +10.3
     - 0 DRC markers
   * - signoff (extracted)
     - 55,575
     - 7,935
     - +39.1
     - +7.8
     - skew 30.4 ps, clock slew 31.9 ps, port skew 18.6 ps

Cells grew from 50,148 to 55,575, most of it about 5,150 hold buffers (3,147
at the tree, 1,421 at global route and 587 after detailed routing). Utilisation
is 48.24% of the core. The SLVT share is 5.38% (2,988 of 55,575 cells, fill
and taps aside, ``make check_targets``), under the limit of 28%.

Worst slack from signoff, per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - 0.039
     - 0.033
     - 0.257
     - 0.018
     - 0.341
     - 0.008
   * - shift
     - 5.743
     - 0.033
     - 6.035
     - 0.018
     - 6.197
     - 0.008

.. image:: ../doc/images/routed.png
   :width: 480

Open
----

The platform ships no GDS of fakeram7_64x256, so the GDS holds the macro as an
empty cell, as the stock flow does. The SRAM has a typical Liberty view only,
so all figures through the macros are estimates. Hold at FF keeps only 7.8 ps;
the HB delay cells are still barred. After the tree, the router's own setup
check lists 15 AHB inputs that drive nothing (ahb_haddr[1:0], ahb_htrans[0],
ahb_hwdata[31:20]) as unconstrained.
