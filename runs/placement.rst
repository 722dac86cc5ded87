Placement at 1.25 ns
====================

The flow ran from the synthesized netlist through the floorplan, the scan
swap, global placement, scan stitching and detailed placement with repair
(``make place``), first at LANES = 3 and then at LANES = 4, and a trial global
route followed each. Channel widths and halos were chosen in the LANES = 3
trials.

Channels and halos
------------------

Trial placements and global routes were made with channels of 12, 16 and 20 um
between facing macros. At 12 um the weight channels congested at their mouths,
with 770 tracks over the derated capacity. At 16 and 20 um the routes were
alike, and the hot spots lay at the edges of the inner weight macros, not in
the channels. A channel of 16 um keeps a margin of 16 um on the factor band's
width fit, against 4 um at 20 um. Halos of 1, 2 and 3 um routed alike, and a
halo of 2 um leaves about 40 M5 tracks in front of each macro's pin columns.

Result at LANES = 4
-------------------

::

    die 283.554 x 178.740 um, core 279.234 x 174.420 um at (2.160 2.160)
    utilisation 46.03 %, aspect 1.601, arrangement three_pairs
    cells 6352.1 um2, scan increase 505.3 um2, macros 15561.0 um2
    channel 16.00 um, halo 2.00 um, factor gaps 15.87 um, weight gap 20.00 um, weight margins 47.12 um, middle band 66.78 um
    scan stitch: 16 chains, 6924 cells, longest 457
    placed: WNS 0.0 ps, TNS 0.0 ps, worst setup slack 47.7 ps, 50186 cells, 7426.5 um2 of cells, utilisation 47.20 %
    L6 result registers: 128 D pins, worst setup slack 483.0 ps, reserve 350.0 ps
    pass-through bits with pins on a macro band: 512, routed across the macros: 464, around them: 48

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 3
     - LANES = 4
   * - core (um)
     - 271.7 x 169.8
     - 279.2 x 174.4
   * - cells placed
     - 40,776
     - 50,186
   * - worst setup slack (ps)
     - +51.3
     - +47.7
   * - L6 worst setup slack (ps)
     - not reported
     - 483.0
   * - SLVT share
     - not measured
     - 6.8%, and 5.8% after the scan outputs were gated (commit a53ab59)
   * - trial global route
     - no overflow
     - no overflow, 182 tracks over the derated capacity

The worst path runs from a lane's L0 operand register through the 16x16
partial product of L1 (a chain of full adders) to its L1 register. Wire delay
on it is small, so logic sets the clock here. Paths out of and into the macros
had 628 and 485 ps of slack at LANES = 3.

Not run
-------

The clock tree is ideal, hold is not repaired (also not in shift mode, where
the scan cells' QN outputs feed the next SI directly), and the slack is plain
OpenROAD timing, not the sign-off's. Spare cells are not placed yet.
