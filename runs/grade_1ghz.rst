1 GHz speed grade
=================

The 1 GHz speed grade (``minv_1ghz``) is the metal revision's RTL built anew
at clk 1.0 ns in the released outline and pins (specification, 1 GHz speed
grade). This record holds the runs that decided it: what fails at 1.0 ns in
the released layout, the trial synthesis and placements, the full pass, and
its sign-off. The RTL, bench and layout figures come from the development
build of commit 4b905ab and the commits after it that this record names.

What fails at 1.0 ns
--------------------

Before any change, ``make endpoints-1ghz`` timed the metal revision's routed
netlist with the SS parasitics of its sign-off run, once with the released
constraints and once with the grade's (runs/endpoints_1ghz.rst). The metal
revision's DEF is that of the eighth whole run (commit fd01809).

- 1,074 endpoints lie under 270 ps of slack at 1.25 ns and 850 under 30 ps at
  1.0 ns, in 43 units.
- The worst are logic-bound: the lane's L1 multiply (``re_im1``, -206.1 ps at
  1.0 ns, 20 to 34 cells, 0 to 2% wire), the L4 scale multiply
  (``scaled_re4``, -196.3 ps), the reciprocal's Newton and product stages
  (-191.7 and -179.2 ps), the L2 sums and the L3 accumulators (-162 to
  -178 ps). Below them come the crossbar's L0 registers (-65.3 ps, 3 to 7%
  wire), the register-file bank writes (-56.1 ps), the sticky bits of L5
  (-25.5 ps) and the pass-through's first stage from its port (-8.4 ps, 16%
  wire).
- Every path above was built by a synthesis at 1.25 ns, which makes each
  operator as small as its slack allows, so the list gives the units to watch
  and not the logic that 1.0 ns needs.

Trial synthesis and placements
------------------------------

The metal revision's RTL synthesised at 1.0 ns (``make grade-synth``) meets
the clock by the synthesis's estimate of the layout with 2 ps to spare: 46,261
cells against 43,968 at 1.25 ns, 6,581.0 against 6,347.3 um\ :sup:`2` of
cells, 14.6% SLVT. Its latest path is the L4 scale multiply.

The lane multiply was then rebalanced across L1 and L2 without a new stage,
as the plan asks first: L1 forms the eight 16 x 8 products of A with the high
and low bytes of B, and L2 adds their halves inside the product sums. In a
synthesis of the lane alone at 1.0 ns both forms met the clock by the estimate
with 5 ps to spare; in the whole block the rebalanced form has 47,566 cells
and 7,199 flops (256 more), and still has the multiply as its latest path.

Each netlist was placed in the released outline with the grade's settings
(``make route_trial`` with flow/settings_1ghz.tcl), and globally routed:

.. list-table:: Trial placements at 1.0 ns, SS, ideal clocks
   :header-rows: 1

   * - netlist
     - placed cells
     - cell area (um\ :sup:`2`)
     - utilisation
     - worst setup slack
     - trial global route
   * - metal revision's RTL
     - 53,155
     - 7,743.4
     - 47.85%
     - +78.7 ps
     - no overflow; 47 edges over the adjusted capacity, all with free tracks, all at the south edge
   * - lane multiply rebalanced across L1 and L2
     - 54,326
     - 7,975.0
     - 48.32%
     - +62.1 ps
     - no overflow; 47 edges over the adjusted capacity, all with free tracks

The rebalanced multiply placed 16.6 ps worse with 1,171 more cells, as the
synthesis spends the time it frees on smaller products, so it was not taken.
With the released stages every unit of the endpoint list meets the clock at
placement (the worst endpoints are the L1 multiply at +78.7 ps, the
reciprocal's product and the L4 multiply), so no unit was re-pipelined and
the grade's stage table keeps the released stages. A candidate table with one
more lane stage, put through the schedule check for comparison, gives 8 and
43 cycles and needs a third register-file bank (``make schedule_candidate``).

Two earlier placements of the same two netlists, made before the grade's
settings kept the released outline, sized the core from the netlist at 46%
(285.012 x 179.820 um, 1% larger): +68.5 ps for the metal revision's RTL and
+60.0 ps for the rebalanced multiply. They showed the same order, and the
outline setting (``keep_frozen_outline``) followed from them.

The middle band was judged from the congestion report of the trial global
route and the routed picture: none of the 47 edges over the adjusted capacity
lies in it; they sit at the south edge below the pass-through's output pins,
as in the base.

Full pass
---------

``make grade-gds`` from the grade's netlist, in the released outline, with
the SRAMs hung two tree levels above their nearest leaf through a feed buffer
(flow/settings_1ghz.tcl):

.. list-table:: Stages of the grade, the layout tool's own timing
   :header-rows: 1

   * - stage
     - cells
     - setup at SS
     - hold at SS, FF
     - other
   * - floorplan
     - netlist 6,581.0 um\ :sup:`2`
     - -
     - -
     - die 283.554 x 178.740 um, 46.50% at the floorplan
   * - placement
     - 53,155
     - +78.7 ps (ideal clocks)
     - not repaired
     - 194 spares, 16 chains
   * - clock tree
     - 53,979
     - +29.1 ps
     - +24.3, +10.1 ps
     - 312 tree buffers; three feed buffers, one on the QR branch's level-3 net
   * - global route
     - 54,746
     - +14.7 ps
     - +21.8, +10.0 ps
     - no overflow (106 edges over the adjusted capacity, all with free tracks)
   * - detailed route
     - 55,169
     - +19.4 ps
     - +32.1, +10.8 ps
     - 0 markers, 48.19% utilisation
   * - fill and final
     - 55,169
     - +19.4 ps
     - +32.2, +10.8 ps
     - 0 markers

The stages took 7 s to 175 s each, about 8 minutes to GDS on 8 threads.
``make grade-equivalence`` proved the final netlist equal to the grade's RTL:
3,493 of 3,493 points compared, none open, 37 s.

Sign-off, burned down by class
------------------------------

Each run is ``signoff run signoff/minv_1ghz.toml -j 8 --record`` on the
layout of the commit named, in the development build.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - what failed, cause and fix
   * - first
     - 4b905ab, the full pass above
     - SIGNOFF FAIL, 27 passed
     - electrical: slew of 349.5 ps at SS (limit 320 ps) on the SE pin of the pass-through's second-stage clock
       gate, in func and shift mode. The tree builder had moved the gate 180.9 um from the scan-enable buffer
       that placement gave it. Fix 74bce63: a buffer of the enable beside each gate more than 40 um from its
       driver (six gates, 83.5 to 180.9 um).
   * - second
     - 74bce63
     - stopped by hand once electrical had failed
     - electrical: 338.3 ps on that buffer's input, as the long wire had only moved to it. Fix 10f7df2: a far
       gate joins the nearest net that carries scan_en (reached from the port through buffers and pairs of
       inverters); the six gates moved to branches 0.4 to 5.2 um away, and no buffer was needed.
   * - third
     - 10f7df2
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults not applicable; record written)
     - none

The third run took 49 minutes on 8 threads beside DRC draws. Its figures:

- setup at SS, TT and FF +33.4, +172.1 and +230.7 ps in func mode; hold
  +32.2, +17.5 and +10.4 ps in both modes;
- 55,313 cells placed and routed (46,261 synthesised), 7,918.9 um\ :sup:`2`
  of cells, 48.57% utilisation, 1.00 m of wire, 0 router and 0 judged DRC
  markers in its 105 windows;
- clock latency 253.3 ps at SS, skew 21.1 ps and port skew 10.7 ps, against
  44.4 and 34.5 ps of the metal revision in the eighth run (runs/clock_skew.rst);
  clock slew 36.1 ps;
- power 102.2 mW in the workload run, 78.3 mW of it in the SRAMs at 5 mW
  each, and a static IR drop of 1.66% (11.6 mV), both estimates;
- the bench 1,024 cycles a tile, coverage 100% of lines and branches, mutants
  29 of 30 and 18 of 20 (survivors 2, 94 and 96, the metal revision's, traced
  in tb/README.rst); gatesim on the synthesised and final netlists passed.

The clock tree no longer has the QR branch late. In the project's own timing
of the port registers at SS (``make grade-checks``), the QR write port's 266
registers lie at 264.6 to 270.6 ps and the pass-through's 1,026 at 267.7 to
282.3 ps, so the latest registers of the tree are the pass-through's, as in
the fourth run of the base.

Own checks
----------

``make grade-checks`` on the third run's layout: scan shift through all 16
chains, the four-state check of the grade's RTL and final netlist, the reset
assertion check of its synthesised and final netlists, check_targets (SLVT
14.26% of 55,313 cells, 46.50% at the floorplan, 7 and 40 cycles from the
grade's stage table and package, L6 slack 135.2 ps at SS with the rounding in
place, and the port registers' clocks above), the floorplan and scan check
with the pins at their places in doc/pin_order.csv and the macros at the
base's places (18 checks), and the grade's pin-order view equal to the
released one but for its source line. All passed.
``make grade-check-floorplan-bad`` shows the floorplan check failing on a
pin moved by one site and on a turned macro.

``make handoff HANDOFF_REVISIONS=grade`` built the grade's views and read
them back (integration notes, "1 GHz speed grade").

The five worst setup paths of clk at SS in that run are logic-bound, at +33.4
to +35.4 ps with about 1% of wire delay: the L2 product sum (from ``wterm1``),
the reciprocal's ``mantissa1`` times the seed into ``product2``, and the L1
multiply, each with 904 to 913 ps of data path (runs/worst_paths.rst, from
``make worst-paths`` on that run).

The record run's figures are in runs/signoff.csv under minv_1ghz. In the
tenth whole run, ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build/ on a clean checkout of commit 932c258 (runs/signoff.rst), the grade
passed the sign-off with the release bars (SIGNOFF PASS, 29 checks, the
record check among them) with the figures above, its final DEF and netlist
byte for byte the ninth run's (runs/layout_digests.txt), and its own checks
passed.
