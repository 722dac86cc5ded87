Lane count from the cell count
==============================

The specification plans about 50,000 standard cells as placed, pass-through
flops included, and accepts 2 to 5 lanes. The RTL was synthesized at SS for
every lane count (``make synth LANES=n``), and the chosen count was then placed.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - all cells
     - area (um\ :sup:`2`)
     - flops
     - SLVT
     - II (cycles)
     - 64-subcarrier tile (cycles)
   * - 2
     - 27,249
     - 27,267
     - 4,111
     - 5,609
     - 5.1%
     - 32
     - 2,048
   * - 3
     - 35,291
     - 35,309
     - 5,212
     - 6,260
     - 6.6%
     - 21
     - 1,344
   * - 4
     - 43,361
     - 43,456
     - 6,336
     - 6,928
     - 6.7%
     - 16
     - 1,024
   * - 5
     - 55,213
     - 55,375
     - 7,984
     - 8,157
     - 9.1%
     - 13
     - 832

At LANES = 3, the planned count, placement with timing repair gave 40,776
cells, 15% over synthesis. The same growth puts LANES = 4 near 50,000 and
LANES = 5 near 64,000, and LANES = 2 misses the tile limit of 1,344 cycles.
LANES is therefore 4. Placed, LANES = 4 has 50,186 cells (taps aside) and the
bench measures a 64-subcarrier tile every 1,024 cycles.

The LANES = 4 synthesis that the placement used had 43,985 cells (43,917 logic
cells), 6,352 um\ :sup:`2`, after the reset synchroniser's bypass was built from
kit cells.
