MINV slot integration
=====================

MINV is delivered as a hard block of 283.554 x 178.740 um in ASAP7 (the
compact derivative in 244.944 x 154.710 um), with its signal pins on the die
edges, its supplies on the M8 and M9 grid straps, and nothing but that grid
above M7. You place it as one macro, join its pins to
the QR, detector and vector-slot neighbours, connect its straps to the top's
grid, and time it with the Liberty model of each corner or with its netlist
and parasitics.

Views
-----

``make handoff`` writes the views of each revision into
``build/handoff/REVISION/``, from the final layout of that revision, and reads
each view back. The base revision (``base``) is taken from the routed base
layout, and the ECO revision (``eco``) from the layout of ECO 2. The metal
revision (``metal``) is taken from the layout of ECO 3, a metal-only change on
the ECO revision. The 1 GHz speed grade (``grade``) is taken from its own
routed layout (build/grade/pnr), with its own constraints
(constraints/func_1ghz.sdc) and the port budgets of its limits. The compact
derivative (``compact``) is taken from its own routed layout
(build/compact/pnr) and is a block of another outline (section "Compact
derivative"). ``make handoff`` builds all five and stops with a message naming
the missing file if a revision's layout has not been built yet. ``make handoff
HANDOFF_REVISIONS="base eco"`` builds the first two alone. A whole run takes
about three minutes for one revision; ``make -j 2 handoff`` built and read
back all four in under four minutes on the build of the tenth whole sign-off
run, all five in about five minutes on the build of the eleventh, beside a
CI run, and all five in 178 s on the build of the twelfth, each read-back
PASS.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``minv.gds``
     - the final GDS, cells merged, SRAMs as empty cells
   * - ``minv.lef``
     - the abstract: signal pins on their layers, M1 to M7 blocked over the die, VDD and VSS as the M8 and M9 straps
   * - ``minv_ss.lib``, ``minv_tt.lib``, ``minv_ff.lib``
     - timing models of functional mode, one corner each
   * - ``minv.v``
     - the netlist without fill, tap and decap cells, for simulation and timing
   * - ``minv_physical.v``
     - the netlist with every cell and the supply connections, for LVS at the top
   * - ``minv_ss.spef``, ``minv_tt.spef``, ``minv_ff.spef``
     - parasitics of the routed block, with a note of the extraction rules beside each
   * - ``minv_func.sdc``, ``minv_shift.sdc``
     - the constraints of each mode as the timer applied them to the built tree
   * - ``minv.odb``
     - the routed database of the final layout, in the format of the layout tool named in tools/README.rst; a stock OpenROAD build may not read it, so take the DEF there
   * - ``minv.def``
     - the final layout in DEF, with every cell, pin and wire
   * - ``minv.sha256``
     - the SHA-256 checksum of every file above, for ``sha256sum -c minv.sha256`` in the folder
   * - ``readback.txt``
     - the result of the read-back

Each timing model is written in a session with only its corner loaded, from a
copy of the functional constraints without ``set_driving_cell``. With several
corners loaded, a model takes the slow corner's clock-to-output delays, and a
driving cell on the clock port would count into every arc. The kit has one
set of extraction rules, so the three SPEF files are extracted with the same
rules and differ only in name. The SDC files are written by the timer after
it read the constraints on the built tree, so every port delay is a number
counted from a reference pin (the register nearest the mean clock arrival).

The read-back compares the abstract's pins with the netlist's ports by name
and direction, reads the abstract into OpenROAD, checks the supply pins and
obstructions, compares the pins of each Liberty model with the ports, and
times each model as one cell in a wrapper against the port budgets of the
specification. It reads the database and the DEF in the layout tool and
checks that both have the top minv, the die area, and the instance and net
counts of ``minv_physical.v``, and that their pins are those of the abstract.
The counts are held to ``minv_physical.v`` and not to ``minv.v``, because only
the former holds the fill, tap and decap cells and the supply nets of the
layout. Last, it checks every file against ``minv.sha256``. ``make
handoff_bad`` shows that the read-back fails on an abstract with a renamed
pin, a budget that no path meets, a DEF without one of its fill cells, a
database cut in half and a wrong checksum.

Pins
----

The pins lie on the edges that the interface description names for each port:
the issue, completion, QR write, AHB-Lite, clock, reset, scan and interrupt
pins on the north edge, the detector pins on the south edge, vec_in on the
west edge and vec_out on the east edge. The north and south pins are on M5 and
M7, the west and east pins on M4 and M6, and M6 alone where a macro covers the
edge. Bit i of vec_in_data and bit i of vec_out_data lie at the same height.
The Pin order page lists
every pin with its edge, its order along the edge, its layer and the position
of its centre, by interface and bus bit. ``make pin_order`` writes it from the
final DEF, and ``make pin_order_update`` copies it into the documentation.

Power
-----

The block takes VDD and VSS on its grid straps, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - straps of each net
     - centre of the first VDD strap (um)
     - centre of the first VSS strap (um)
   * - M9
     - vertical
     - 1.6
     - 21.6
     - 13
     - x 10.31
     - x 4.91
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 8
     - y 10.31
     - y 4.91

Connect the top's grid to every M9 strap, either by running the top's own M9
straps of the same net over the block's, or by vias from the pad layer above.
The simplest way is to place the block so that each of its M9 straps lies
under a top strap of the same net, with the top's straps on the same 21.6 um
pitch. Feeding only a few straps raises the drop inside the block.

The specification allows a static drop of 3% on each rail. The block's own
drop is 1.32% (9.3 mV) in the fifth whole sign-off run, that of the base as
closed (Whole sign-off of the routed block, fifth run), with the supply
applied at every M9 strap. The top's grid therefore has 1.68% left for the
path from its bumps to the block's straps.

Clocks
------

clk (800 MHz) and hclk (400 MHz) are asynchronous. Each has its own tree
inside the block, built from BUFx12f cells with a skew bound of 30 ps. The
SRAMs are taken off the clock net before the tree is built and then hang on
the register tree, each on a buffer of its own that is driven one tree level
above the nearest leaf. An SRAM is therefore clocked about one buffer delay
ahead of the registers around it, which gives its 50 ps hold window room. The
QR write port and the detector port reach SRAM pins, so count their SRAMs'
earlier clock when you close hold on those ports at the top.

Balance the top's registers that talk to the block against the block's mean
clock arrival. The table gives it for each corner, with the span of the tree
that the models state as their clock-tree paths.

.. list-table:: Insertion delay (ps), hand-off views of the base revision (``make handoff``)
   :header-rows: 1

   * - corner
     - clk, mean at the registers
     - clk, model's span
     - hclk, mean at the registers
     - hclk, model's span
   * - SS
     - 226.5
     - 201 to 265
     - 78.0
     - 75 to 81
   * - TT
     - 168.2
     - 151 to 202
     - 61.3
     - 59 to 63
   * - FF
     - 136.3
     - 123 to 167
     - 51.7
     - 50 to 53

The fifth whole sign-off run gave 236 ps of clock latency at SS, 44.5 ps of
skew and 34.6 ps of skew at the port registers, the SRAMs counted. Note that OpenSTA takes a model's clock-tree path off its arcs where the
clock is ideal. Time the models with propagated clocks, as the read-back does.

Resets
------

rst_n resets the core domain and hresetn the fabric domain. Either may be
asserted at any time, alone or together, and a pulse of any width resets its
domain. Each passes a reset synchroniser of four stages in its own domain, so
both its assertion and its release reach the registers at clock edges. Keep
both clocks running while a reset is asserted, as the registers take the reset
synchronously. A recommended power-on sequence is:

#. Start clk and hclk.
#. Assert rst_n and hresetn. A domain enters reset at the third rising edge of
   its clock after its reset falls.
#. Release both, in either order. An AHB transfer that meets a core reset is
   answered with ERROR and has no effect.
#. Start no AHB transfer before the fifth hclk edge after hresetn rises, or
   the sixth where hresetn rises close to an edge. A transfer sampled while
   the fabric domain is still in reset gets a zero-wait OKAY and has no effect.
#. Issue the first command at the edge after issue_ready rises.

The exact edges are given in the interface description (MINV slot interface,
section "Resets").

Test mode and scan
------------------

Every flop except the synchronisers is scanned, in 16 chains from
scan_in[15:0] to scan_out[15:0]. One chain holds the 74 flops of the hclk
domain, and each of the other 15 holds 456 or 457 flops of the core domain.
Shift runs at 10 ns (100 MHz) on both clocks, with scan_en and test_mode high.
test_mode passes the raw resets around the synchronisers and holds the SRAMs'
chip enables low. In functional use, tie test_mode, scan_en and scan_in low.
scan_out is then low, because each chain's end passes an AND gate with
scan_en.

Port budgets
------------

Each port has a budget outside the block, in both modes, given in the
interface description (MINV slot interface, section "Ports"). A budget counts
from the mean clock arrival at the port registers, which is why the delivered
SDC names a reference pin for each port delay. The read-back applies the
budgets to each model with the slowest clock-tree path for the inputs and the
fastest for the outputs, which is pessimistic by up to the tree's span.

.. list-table:: Worst setup slack against the port budgets, hand-off views of the base revision (``make handoff``)
   :header-rows: 1

   * - corner
     - worst slack (ns)
     - worst endpoint
   * - SS
     - +0.094
     - vec_in_valid
   * - TT
     - +0.228
     - vec_in_valid
   * - FF
     - +0.304
     - vec_in_valid

The 15 AHB inputs that no register reads, the scan controls and scan_out have
no arc in the functional models.

Routing over the block
----------------------

The abstract blocks M1 to M7 over the whole die and leaves M8 and M9 free
apart from the straps, so the top may route signals on M8 and M9 over the
block, at the usual spacing from the straps. The block's own wires stay on M2
to M7.

SRAM estimates
--------------

The ten fakeram7_64x256 SRAMs have a typical Liberty view and no layout. The
following therefore rest on estimates:

- Timing through the SRAMs, which each corner reads from the typical view with
  10% of derate either way.
- The power (62.9 mW of 81.3 mW in the SRAMs in the workload run of the fifth
  whole sign-off run) and the IR drop.
- The GDS, in which the SRAM cells are empty, so DRC and LVS at the top can't
  check inside them.

Revisions
---------

The ECO revision keeps the outline, the pins, the macro placement and the
clock tree of the base revision, so the abstract and the Pin order page hold
for both. The registers differ as follows:

.. list-table::
   :header-rows: 1

   * - register or unit
     - base revision
     - ECO revision
   * - lane results (L6)
     - truncated
     - rounded half to even (ECO 1)
   * - STATUS bit 5
     - reserved, reads 0
     - ILL_CONDITIONED, sticky, write one to clear (ECO 2)
   * - IRQ_ENABLE bit 1
     - reserved, reads 0
     - ILL_CONDITIONED_EN, which adds ILL_CONDITIONED to irq (ECO 2)
   * - ID bits 15:8
     - 0x01
     - 0x02

The details are in the interface description (MINV slot interface, section
"ECO revision"). ``make handoff HANDOFF_REVISIONS=eco`` built and read back the
views of the ECO revision from the ECO 2 layout: the same pins and abstract,
the same insertion delays within 0.1 ps, and the same worst slack against the
port budgets (+0.094, +0.228 and +0.304 ns at SS, TT and FF). Use the timing models and netlist of the revision that you
integrate, as the ECO changes the logic behind the registers and the lanes.

1 GHz speed grade
-----------------

The 1 GHz speed grade is the metal revision's function built anew for clk at
1.0 ns, in the same outline, with the same pins on the same layers and the
same macro places, so it takes the 800 MHz block's place in the SoC floorplan
with no change there; doc/pin_order.rst holds for it (``make grade-pin-order``
builds its view from its layout and compares it with that page). Its
registers, ID (revision 0x03) and the cycles of its ports are those of the
metal revision; only the clock, and so the time of each cycle, differ
(MINV slot interface, section "1 GHz speed grade"). Its views are in
``build/handoff/grade/``, built and read back like the others, with its
pin-order view (pin_order.rst and .csv), which ``make handoff`` copies there
once it equals the released one but for its source line.

The core-clock port budgets keep the release's share of the period: issue
inputs 552 ps, issue_ready and completion outputs 448 ps, QR write and
detector address inputs 400 ps, detector data outputs 448 ps, the
pass-through and the other functional ports 500 ps; the AHB-Lite ports and
irq keep 1.25 ns on hclk at 2.5 ns. ``make -j 2 handoff`` on the build of
the tenth whole sign-off run (release 1.2, commit 932c258) read the grade's
views back with these worst setup slacks against the budgets, the same as on
its development build (commit 10f7df2):

.. list-table:: Worst setup slack against the grade's port budgets, hand-off views of the grade (``make handoff``)
   :header-rows: 1

   * - corner
     - worst slack (ns)
     - clk tree span in the model (ns)
     - hclk tree span in the model (ns)
   * - SS
     - +0.070
     - 0.200 to 0.260
     - 0.082 to 0.089
   * - TT
     - +0.179
     - 0.153 to 0.195
     - 0.064 to 0.069
   * - FF
     - +0.236
     - 0.126 to 0.159
     - 0.054 to 0.058

The grade's SRAMs hang two tree levels above their nearest leaf through a
feed buffer on that level's net, so the registers beside the factor SRAMs
are not delayed by their load; they are still clocked about one buffer ahead
of the registers that write them. The SRAM power for the IR drop is taken at
5 mW each, scaled with the clock.


Compact derivative
------------------

The compact derivative is the metal revision's function built anew for the
cost-down SoC, whose floorplan gives the slot a quarter less area. It is a
hard block of 244.944 x 154.710 um (37,895 um\ :sup:`2`), core 240.624 x
150.390 um at (2.16, 2.16) um, at the same clocks (clk 1.25 ns, hclk
2.5 ns), with the same ports, port budgets, registers, ID (revision 0x03) and
port cycles as the metal revision (MINV slot interface, section "Compact
derivative"). What you see differently is the outline and the pin positions.

- Each port is on its released edge and layer pair: issue, completion, QR
  write, AHB-Lite, clock, reset, scan and interrupt pins on the north edge, the
  detector pins on the south edge, vec_in on the west and vec_out on the east,
  north and south on M5 and M7, west and east on M4 and M6, and bit i of
  vec_in_data and vec_out_data at one height.
- The order and positions along each edge follow the derivative's macro
  places: the QR write port's 256 data pins gather over the channel of the
  factor column near the west end of the north edge, the detector pins over
  the channel of the weight column near the east end of the south edge, and
  the pass-through spreads over the whole height of the west and east edges.
  Take every position from the derivative's own pin-order view
  (doc/pin_order_compact.rst and .csv), never from the released one.
- The supplies are the M8 and M9 straps of the released grid, with the same
  widths, pitch and offsets over the smaller die: 7 straps of each net on M8
  and 11 of VDD and 12 of VSS on M9.

Its views are in ``build/handoff/compact/``, built and read back like the
others, with its pin-order view, which ``make handoff`` copies there once the
view built from the final DEF equals the committed one but for its source
line. ``make handoff HANDOFF_REVISIONS=compact`` on the development build of
commit 79ad569, whose layout passed the derivative's whole sign-off, read the
views back with these worst setup slacks against the port budgets, and ``make
-j 2 handoff`` on the builds of the eleventh and twelfth whole runs, whose
DEFs are the same byte for byte, gave the same:

.. list-table:: Worst setup slack against the port budgets, hand-off views of the compact derivative (``make handoff``)
   :header-rows: 1

   * - corner
     - worst slack (ns)
     - clk tree span in the model (ns)
     - hclk tree span in the model (ns)
   * - SS
     - +0.112
     - 0.176 to 0.231
     - 0.041 to 0.046
   * - TT
     - +0.243
     - 0.133 to 0.173
     - 0.031 to 0.035
   * - FF
     - +0.316
     - 0.108 to 0.141
     - 0.026 to 0.029

The derivative's static drop is 1.78% (12.5 mV) with the supply applied at
every M9 strap and each SRAM at 4 mW, an estimate, so the top's grid has
1.22% left for the path from its bumps to the block's straps, against 1.68%
with the released block. Its SRAMs hang two tree levels above their nearest
leaf through a feed buffer, as the grade's do.
