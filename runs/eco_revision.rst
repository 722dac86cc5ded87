ECO revision on the closed base
===============================

The ECO revision is ECO 1 (round half to even at each lane's L6 output)
applied to the routed base as closed, then ECO 2 (STATUS.ILL_CONDITIONED and
its interrupt enable) applied to the routed ECO 1 layout. Both run as
scripted stages (``make eco1``, ``make eco2``) on copies of their start. The
figures below are those of the stage that holds its wired spares (commits
14b97be and 471b8b5), from the whole runs with ``--record`` on the closed
base of the sixth whole run; the seventh whole run (runs/signoff.rst) rebuilt
all three layouts from an empty build/ and gave the same layouts.

Gate patches
------------

eco/eco1_netlist.py adds 385 cells to the base netlist, about 96 a lane, and
rewires 132 instances (the L6 data and saturation gates and registers). It
gives 112 of the new cells to spares of the same kind in their lane's group.
eco/eco2_netlist.py adds 49 cells to the ECO 1 netlist, the two new scan
flops among them, rewires six pins and gives 10 gates to the spares of
minv_regs. The new flops keep the names that synthesis gives the RTL
registers, so that the proofs pair them by name, and the spare flops stay
unused. Both flops are clocked by clknet_leaf_34_clk, the ungated leaf that
clocks every STATUS and TILE_DONE flop, and are inserted into chain 13 after
regs.status[1], which grows from 457 to 459 cells.

Layout stages
-------------

Each stage wires the spares that its patch names and holds them
(dont_touch), hands the patched netlist to the layout tool's netlist update,
routes in detail and fills. The update keeps the cells that still serve and
builds other logic from new cells named after the instance they stand for.
Held, every wired spare of ECO 1 stays (112 of 112). In ECO 2 the update
would rewire two of the ten (spare_regs_nand2_0 and _1, whose inputs it
takes from equal nets that are there already); the update hook frees each
such spare and runs the update again, so ECO 2 keeps 8 and builds two
gates anew. The stage then ties every spare left unloaded low again,
repeating its search, as a spare that loads only unused spares is unused
too.

The first layouts of this revision handed the spares over free: the update
kept 44 of ECO 1's 112 and none of ECO 2's 10 and built the others from new
cells, for 342 cells added in ECO 1 (0.64%), 34 in ECO 2 and a worst L6
setup slack of 306.0 ps. Those layouts also passed their whole sign-off
runs; holding the spares took ECO 1 to 273 added and 375.9 ps.

.. list-table:: Instances and nets touched (``make eco1-changes eco2-changes``)
   :header-rows: 1

   * - change
     - ECO 1 against the base
     - ECO 2 against ECO 1
     - ECO revision against the base
   * - instances of the start (taps and fill aside)
     - 53,038
     - 53,307
     - 53,038
   * - added
     - 273
     - 35
     - 308
   * - removed
     - 4
     - 0
     - 4
   * - resized
     - 0
     - 0
     - 0
   * - moved
     - 0
     - 0
     - 0
   * - spares put to use
     - 112
     - 8
     - 120
   * - nets rerouted or added
     - 783
     - 104
     - 887
   * - added or moved, share of the start (limit 1%)
     - 0.51%
     - 0.07%
     - 0.58%

The full lists are written to build/eco1/reports/eco1_touched.tsv,
build/eco2/reports/eco2_touched.tsv and build/eco2/reports/revision_touched.tsv.
The four cells removed by ECO 1 are the gates at the inputs of the four
lanes' saturated6 registers, whose function the patched netlist builds anew. Both stages ended with no router marker. The
worst L6 setup slack at SS fell from 432.7 ps in the base to 375.9 ps with
the rounding in place, and ECO 2 left it there.

.. image:: ../doc/images/eco_revision.png
   :width: 600

The picture (``make eco-picture``, written by eco/eco_picture.tcl from the ECO
2 layout and the list of the revision's changes) shows the 308 cells that the
two ECOs added in green and the 120 spares they put to use in cyan, over the
placed cells and the SRAMs: a group at each lane's L6 registers in the middle
band (lane 3 at about x = 65 um, lane 0 at 110 um, lanes 1 and 2 side by side
at 195 to 200 um, as the centres of their used spares give them) and one at
minv_regs near the weight macros at x = 236 um.

Equivalence
-----------

Each ECO layout is proved equal to its patched RTL through a chain of proofs
(``make eco1-equivalence``, ``make eco2-equivalence``), every point decided:

.. list-table::
   :header-rows: 1

   * - proof
     - ECO 1 points
     - ECO 2 points
   * - patched RTL against the guide synthesis
     - 3,493
     - 3,493
   * - guide synthesis against the gate-patched netlist
     - 17,381 (the base synthesis with the ECO 1 patch)
     - 17,385 (the ECO 1 layout's netlist with the ECO 2 patch)
   * - gate-patched netlist against the layout's netlist
     - 17,381
     - 31,253

The four flops without a partner in the ECO 1 proofs are the unused spare
flops.

Own checks
----------

``make eco1-checks`` and ``make eco2-checks`` passed on the two layouts: the
scan shift through all 16 chains (chain 13 with 459 cells in ECO 2), the
four-state check on each patched RTL and on each layout's netlist, the reset
assertion check, and check_targets with SLVT at 7.32%, both latencies at 7
and 40 cycles and L6 setup slack of 375.9 ps, positive as the spent reserve
requires. The floorplan check, run on each ECO layout against the base's final
DEF (``make check_floorplan_eco``), found every macro at its place and
orientation in the base, and the outline, pins, halos and routing layers as
frozen; it fails on the layout of tests/cases/floorplan_bad.def, whose macro
is turned (``make check_floorplan_eco_bad``).

Sign-off of ECO 1
-----------------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` on the ECO 1 layout: proofs,
then ``signoff run signoff/minv_eco1.toml --record`` (39 minutes on 8
threads), then the own checks::

    PASS  equiv        6 of 6 items passed, 347 s
    PASS  frozen       4 of 4 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 973 s
    PASS  slack        48 of 48 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS minv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found pins, pin order, outline and clock tree unchanged and
counted 273 cells added, 4 removed, 0 moved and 787 nets rerouted, so the
goal eco_disturbance (cells added plus moved, at most 530) stands at 273.
Worst slack: setup +36.7, +245.6 and +323.7 ps at SS, TT and FF, hold +30.3,
+17.0 and +10.0 ps. IR drop 1.32%, power 81.3 mW, 53,297 cells. The mutant
draw, on the rounding vectors with the exact-tie cases of random_eco.hex,
caught 29 of 30 general and 17 of 20 control mutants; the survivors are the
four of the base (2, 94, 96 and 110, tb/README.rst). Before the tie cases the
draw also left 28, ``g_lane[2].lane_unit.sticky_re5`` stuck at 1, which
shows only on an exact tie with an even truncated value; two directed
subcarriers of random_eco.hex now give every weight such ties in both parts
and on every lane.

Sign-off of ECO 2
-----------------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` on the ECO 2 layout, the ECO
revision (``signoff run signoff/minv_eco2.toml --record``, 37 minutes on 8
threads)::

    PASS  bench        16 of 16 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  frozen       5 of 5 items passed, 548 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 1110 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS minv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the ECO 1 layout found pins, pin order and outline
unchanged and the clock tree changed only by the two new flops that the
configuration excepts, and counted 35 cells added, none moved and 104 nets
rerouted (goal eco_disturbance 35, at most 533). gatesim ran the twelve bench
runs, ill_conditioned among them, on the ECO 2 netlist. Worst slack: setup
+36.7, +244.5 and +323.6 ps at SS, TT and FF, hold +30.2, +16.9 and +10.0 ps.
IR drop 1.32%, power 81.4 mW, 53,332 cells. The mutant draw caught 29 of 30
general and 18 of 20 control mutants, the survivors being 2, 94 and 96 of the
base.

.. list-table:: The three layouts in their whole sign-off runs
   :header-rows: 1

   * - figure
     - base (sixth run)
     - ECO 1
     - ECO 2 (ECO revision)
   * - setup SS, TT, FF (ps)
     - +36.7, +244.7, +324.1
     - +36.7, +245.6, +323.7
     - +36.7, +244.5, +323.6
   * - hold SS, TT, FF (ps)
     - +30.3, +17.0, +10.0
     - +30.3, +17.0, +10.0
     - +30.2, +16.9, +10.0
   * - cells routed (taps and fill aside)
     - 53,028
     - 53,297
     - 53,332
   * - cell area (um\ :sup:`2`)
     - 7,622.5
     - 7,655.8
     - 7,659.5
   * - static IR drop
     - 1.32%
     - 1.32%
     - 1.32%
   * - power in the workload run (mW)
     - 81.3
     - 81.3
     - 81.4
   * - clock skew, port skew (ps)
     - 44.5, 34.6
     - 44.4, 34.6
     - 44.4, 34.5
   * - L6 setup slack at SS (ps)
     - 432.7 (the reserve)
     - 375.9
     - 375.9
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

runs/signoff.csv holds the figures of these ECO 1 and ECO 2 runs beside the
base's. The figures through the SRAMs, the power and the IR drop are
estimates, as for the base.
