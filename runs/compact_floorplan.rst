Compact derivative floorplan
============================

The compact derivative (``minv_compact``) is the metal revision's RTL laid out
anew at 800 MHz in a die of at most 38,000 um\ :sup:`2` at 1.6:1
(specification, Compact derivative). This record holds the runs that chose
its floorplan: the trial netlist, the sizing of the core, three arrangements
placed and globally routed, and the first full pass of the chosen one. Every
figure comes from the development build of commit e97720e and the commit that
adds this record, on 8 threads.

Trial netlist
-------------

``make compact-synth`` synthesises the metal revision's RTL (the copy that
``make compact-rtl`` makes) at 1.25 ns with LANES = 4.

.. list-table:: Trial netlist against the release's base netlist
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - cell area (um\ :sup:`2`)
     - SLVT
     - synthesis's setup estimate
   * - base revision (release)
     - 43,968
     - 6,940
     - 6,347.3
     - 6.0%
     - -132.8 ps
   * - metal revision's RTL, derivative
     - 44,557
     - 6,943
     - 6,409.1
     - 6.6%
     - -152.8 ps

The synthesis's estimate is pessimistic in both, as the base met the clock by
47.7 ps once placed. The scan swap adds 505.9 um\ :sup:`2`. The floorplan
script then sizes the largest core at an aspect of 1.6 whose die stays within
the budget: core 240.624 x 150.390 um, die 244.944 x 154.710 um or
37,895.3 um\ :sup:`2`, 62.11% utilisation at the floorplan (46.02% in the
release). The core leaves 17,569 um\ :sup:`2` outside the macro halos, where
the netlist's cells give a density of 39.4% (the release about 25%).

Candidates
----------

Each candidate was floorplanned, scan-swapped, placed with its scan chains,
spares, port buffers and timing repair at SS with 5% OCV and the
specification's uncertainty, and globally routed against the real tracks
(``make compact-candidate COMPACT_CANDIDATE=NAME``, settings in
compact/candidates). The congestion map of each trial route
(``make compact-congestion-map``) colours each gcell by its worst layer and
measures each layer in windows along the edges of the operand register file
(the central 90% of its cells) and at the mouths of the macro channels. Its
figures count tracks that the macros and straps block as used, so they read
higher than the router's own report. Each candidate's placement and map stand
side by side in doc/images/compact_candidate_NAME.png.

.. list-table:: Trial placements and global routes, SS, ideal clocks
   :header-rows: 1

   * - candidate
     - placed setup
     - placed cells
     - overflow (router's total)
     - die above 100%
     - wirelength
     - M4 and M6 use (router)
     - register file edges, worst M4 and M6 (map)
     - channel mouths, worst layer (map)
   * - narrow bands (``bands``), 11 um factor channels, 14.04 um north strip
     - +43.5 ps
     - 51,797
     - 17,184
     - 40.4%
     - 1.401 m
     - 62.1%, 65.9%
     - 107.5%, 101.8%
     - 106.5% (M4, above F2|F5)
   * - narrow bands on the north edge (``bands_flush``)
     - +43.4 ps
     - 50,932
     - 17,046
     - 42.1%
     - 1.408 m
     - 62.7%, 68.2%
     - 105.6%, 100.6%
     - 114.4% (M5, below F2|F5)
   * - columns with the flow's M6 adjustment (``columns``)
     - +60.8 ps
     - 50,784
     - 152, all with free tracks
     - 5.3%
     - 0.840 m
     - 40.4%, 52.9%
     - 91.5%, 82.3%
     - 95.9% (M7)
   * - columns, M6 keeping 95% of its tracks (chosen)
     - +60.8 ps
     - 50,784
     - 39, all with free tracks
     - 12.4%
     - 0.831 m
     - 39.9%, 47.6%
     - 91.1%, 74.2%
     - 95.5% (M7)

The bands ran with M6 keeping 95% of its tracks as well. With the flow's 85%
the first band trial had 30,204 tracks of overflow and the flush one 32,362.

Narrow bands. Both band trials overflowed over about 40% of the die. The map
(compact_candidate_bands.png) shows the hot spot at the middle factor channel
(F2|F5, 11 um), where the operand register file lies right under its mouth:
M4 at 106.5% above the mouth and the channel's vertical layers at 102%, and
the tightest gcell of the router at 156% at (127.7, 99.2) um. The logic fills
the whole 42.75 um middle band and the north strip across the 240 um width,
so the crossbar and lane nets run long and horizontal: the router's M4 and M6
stand at 62% and 66% against 36% to 40% on the vertical layers, and the
wirelength is 1.40 m against 0.84 m in the columns. Putting the factor band
on the north edge (``bands_flush``) gives the middle band 56.79 um, but the
register file moves under the same channel and its mouth reaches 202% (the
router's tightest gcell at (127.7, 109.4) um), so the cause is the 11 um
channel and the width of the band, not the band's height. No channel width,
halo or density fits the bands in a 240.6 um core (specification, Compact
derivative), so the bands were not taken further.

Columns. The first column trial met setup by 60.8 ps with 152 gcell edges
over the adjusted capacity, all with free tracks, and 0.84 m of wire. Its
map (compact_candidate_columns.png) shows the edges over capacity on M6 over
the factor column's east macros, at the macro pins on both sides of its
channel (the worst, 117%, at (68.4, 77.5) um). M6 is the one horizontal layer
over that column, and it carries all 513 pass-through bits and the 768 factor
read bits there: 83% of its tracks over the macros by the map. It meets no
cell pin over a macro, so the derivative's global route keeps 95% of the M6
tracks where the flow keeps 85% (flow/settings_compact.tcl). The same
placement then routes with 39 edges over the adjusted capacity, all with free
tracks, and M6 at 74% at the register file's edges
(compact_candidate_chosen.png).

Frozen outline
--------------

The column arrangement is frozen in flow/settings_compact.tcl: die 244.944 x
154.710 um, core 240.624 x 150.390 um at (2.16, 2.16) um, the factor column
at x 19.16 um (pairs at y 104.736, 53.904 and 3.072 um, 16 um channels), the
weight column at x 143.284 um (pairs at y 2.16 and 52.944 um), halos of 2 um.
The floorplan stops when it would place anything else, and the derivative's
floorplan check holds the placed layout to the frozen outline, macro places
and its own pin-order view.

First full pass
---------------

``make compact-gds`` took the chosen placement to GDS in about four minutes
(clock tree 47 s, global route 51 s, detailed route 71 s).

.. list-table:: First full pass, worst slack by stage
   :header-rows: 1

   * - stage
     - cells
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - routing
   * - clock tree
     - 52,906
     - +28.5 ps
     - +21.7 ps
     - +271.5 ps
     - +10.0 ps
     - -
   * - global route
     - 53,772
     - +32.4 ps
     - +26.1 ps
     - +292.2 ps
     - +10.0 ps
     - no overflow, 35 edges over the adjusted capacity, all with free tracks
   * - final
     - 53,779
     - +46.8 ps
     - +26.9 ps
     - +323.6 ps
     - +8.0 ps
     - 0 markers

The flow has no drop analysis of its own, and its detailed route takes about a
minute, so the first reading of the chosen outline's IR drop was the ir check
of the first whole sign-off run below, on this pass: it passed, and the
second run read 1.78% (an estimate) against 3%.

The final layout holds 7,703.7 um\ :sup:`2` of cells, 64.29% utilisation and
a cell density of 43.9% outside the halos. Its netlist was proved equal to
the RTL with all 3,493 points decided (``make compact-equivalence``), and the
project's checks passed on it (scan shift through 16 chains, four-state RTL
and netlist, reset assertion, check_targets: die 37,895.3 um\ :sup:`2`,
aspect 1.600, latencies 7 and 40 cycles, SLVT 5.51%). The clock tree hangs
the SRAMs as the grade's does. Port register clocks at SS: issue 4.6 ps of
skew, QR write port 5.1 ps, detector 9.4 ps, pass-through 25.5 ps, AHB-Lite
1.0 ps, against the metal revision's QR branch 22.3 ps late.

Closure and sign-off
--------------------

The first whole sign-off run of the derivative (``signoff run
signoff/minv_compact.toml`` on the first full pass, both modes) failed two
checks and passed the other 28: every proof, bench, gate-level, mutant,
crossing, DRC, LVS, IR and slack check among them.

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst passthrough.out_data[0]$_DFF_P_/SE 0.3567 ns (at most 0.32)
  ERROR record       runs/signoff.csv has no row for minv_compact: run once with --record, and commit it

Slew. The ten pins are scan enable pins of the pass-through's second stage in
the east strip, all on one net driven by an INVx1 that stood in the weight
channel 40 um away. Both modes hold scan_en constant, so the timer that
repairs the layout sees no slew on its tree. The tree built at placement
(BUFx3 to BUFx8 and INVx4 cells) was then rebuilt for area by the sizing
after the clock tree, down to 44 INVx1 cells, and nothing saw the long wire
of the new branch. The flow's own timing with the case on scan_en lifted
read 354.6 ps at that pin from its own extraction, as the sign-off did.
The fix is at the cause: the derivative repairs the tree at placement with
the case lifted, so that its slew counts, and holds the 334 cells of the tree
from then on (flow/place.tcl, setting scan_enable_tree_held). The released
levels leave the setting off and build as released.

Record. The figures of the derivative were written by a run with
``--record``, committed with this record.

.. list-table:: Before and after the scan enable fix, both whole sign-off runs on the development build
   :header-rows: 1

   * - run
     - verdict
     - worst SE slew
     - SS setup
     - FF hold
     - cells routed
   * - first (first full pass)
     - FAIL: electrical, record
     - 356.7 ps (sign-off)
     - +57.7 ps
     - +7.2 ps
     - 53,779
   * - second, ``--record`` (commit 79ad569)
     - SIGNOFF PASS, 29 checks
     - 232.0 ps (own timing, case lifted)
     - +42.9 ps
     - +9.5 ps
     - 54,571

The second run took 17 minutes on 10 threads. Its figures, all at 1.25 ns:
setup +42.9, +238.7 and +314.8 ps at SS, TT and FF; hold +27.5, +17.5 and
+9.5 ps; clock skew 25.2 ps and port skew 14.3 ps (the metal revision's 44.4
and 34.5 ps); static IR drop 1.78% or 12.5 mV (an estimate, with each SRAM at
4 mW, against 1.32% in the release: the same grid feeds the same power
through fewer M9 straps); 0 DRC markers in the 80 of 400 windows that the
check drew; mutants 29 of 30 and 18 of 20, the survivors those of the metal
revision (2, 94 and 96); 707 mm of wire, 31% of it on M6. The derivative's
netlist was proved equal to its RTL with all 3,493 points decided, and every
own check passed: scan shift through 16 chains, the four-state check of the
RTL and the netlist, the reset assertion check, check_targets (die
37,895.3 um\ :sup:`2`, aspect 1.600, 62.11% at the floorplan and 64.45%
routed, cell density 39.4% and 44.2% outside the halos, latencies 7 and 40
cycles, SLVT 6.88%), the floorplan and scan check (21 items) and the
pin-order view equal to the committed one.

The worst setup paths stay logic-bound, as in the metal revision (runs, Worst
paths): the derivative's worst is the reciprocal's Newton stage at +42.9 ps
with 4.7 ps of wire (0.4%), then the lane accumulators and product sums of
lane 2 at +43.7 to +46.2 ps; the metal revision's worst is lane 2's L1
multiply at +36.7 ps with 5.1 ps of wire. No path in the list has more than
1% of its delay in wire. The derivative's 707 mm of wire compare with 1,002 mm
in the metal revision's tenth-run layout.
