Whole sign-off of the routed block
==================================

The whole sign-off (``signoff run signoff/minv.toml``) ran twice on the first
base revision, twice on the second and twice on the base as closed, each time on the routed block at
LANES = 4, in both modes and at the SS, TT and FF corners. The second base
revision differs from the first in the reset synchronisers alone, which gained
two plain stages so that each reset asserts at a clock edge (design review,
DR-13), and was synthesised, placed and routed anew with the same outline.

First run
---------

The first run failed three checks and passed the other 26 (20 minutes on 10
cores)::

    FAIL  structure    5 of 6 items passed, 51 s
            fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[20], ahb_hwdata[21] and 10 more
    FAIL  drc          3 of 5 items passed, 907 s
            fail rule/M6.W.2: 166 of 'Max. vertical width of M6 : 640nm' at (89.05, 53.51) in minv, (94.45, 53.51) in minv, (137.46, 91.31) in minv and 163 more; stock blocks have none
            fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (164.46, 68.93) in minv, (159.06, 68.93) in minv, (180.66, 68.93) in minv and 18 more; stock blocks have none
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for minv: run once with --record, and commit it

The unread inputs are the two low address bits (registers are word-aligned
words), htrans[0] (SEQ and NONSEQ are served alike) and hwdata[31:20] (no
register has a bit above 19). They are listed under ``[[allow]]`` with that
reason.

Every DRC marker lay at the lower edge of an M8 strap (y = 53.51 is the edge
of a VSS strap) where it crosses an M5 strap. The via stack from M5 to M8
filled the 1.6 um of the M8 strap with cuts, so its M6 and M7 pads were
1.6 um tall, against 0.64 um allowed for M6, and some V7 cuts lost their
enclosure. With at most six rows of cuts in each stack (``max_rows_m5_m8`` in
flow/settings.tcl), the layout was rebuilt, and the sign-off's drc check then
passed on the same 105 windows (3 of 3 items).

The record check needs a run with ``--record``, which the second run made.

Second run
----------

The second run, on the layout rebuilt with the smaller via stacks and with
``--record``, passed every check (26 minutes on 10 cores)::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  gatesim      20 of 20 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  slack        48 of 48 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS minv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - 0.050
     - 0.032
     - 0.276
     - 0.018
     - 0.355
     - 0.010
   * - shift
     - 5.804
     - 0.032
     - 6.079
     - 0.018
     - 6.228
     - 0.010

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and fill aside)
     - 55,268
   * - cell area
     - 7,908.5 um\ :sup:`2`
   * - utilisation (cells, taps and macros)
     - 48.5%
   * - clock skew, latency, slew
     - 32.0 ps, 239 ps, 32.8 ps
   * - port skew
     - 24.7 ps
   * - power in the workload run
     - 81.7 mW, of which 62.9 mW in the SRAMs
   * - static IR drop
     - 1.31% (9.2 mV)
   * - wire length
     - 1,003,465 um, 0 router markers

The project's own checks ran on the same layout: the scan shift passed
through all 16 chains of the final netlist, the four-state check passed on the
RTL and on the final netlist, the final netlist proved equal to the RTL, and
``make check_targets`` gave an SLVT share of 5.89% and both fixed latencies at
7 and 40 cycles. The SRAM has a typical Liberty view and no layout, so the
figures through the macros, the power and the IR drop are estimates, and the
drc check took the macros as their LEF pins. The drc deck ran on 105 of the
die's 522 windows.

Third run
---------

The third run was the first on the second base revision (``make signoff
SIGNOFF_FLAGS=--record``). It passed every check but one::

    FAIL  gatesim      0 of 22 items passed, 603 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 1.250 ns (cycle 1): issue_ready high while the core is in reset

The gate-level runs start the netlists from random states. The plain stages
of a reset synchroniser can then hold a domain out of reset until the third
edge after the reset input falls, as the interface description allows, but
the bench's model of the synchroniser started in reset and judged the outputs
from the first edge. The model now starts with the plain stages high and
judges nothing before the first edge at which its domain is in reset. The
gate-level runs then passed alone (22 of 22, ``--only design,bench,gatesim``).

Fourth run
----------

The fourth run, on the same layout with the bench's fix and with
``--record``, passed every check (21 minutes on 8 cores)::

    PASS  gatesim      22 of 22 items passed, 478 s
    PASS  slack        48 of 48 items passed, 510 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  clocks       16 of 16 items passed, 1212 s
    SIGNOFF PASS minv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of the fourth run (ns)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - 0.036
     - 0.015
     - 0.244
     - 0.014
     - 0.318
     - 0.010
   * - shift
     - 5.913
     - 0.015
     - 6.154
     - 0.014
     - 6.284
     - 0.010

.. list-table:: Other figures of the fourth run
   :header-rows: 1

   * - figure
     - value
   * - cells placed before the clock tree, and routed (taps and fill aside)
     - 50,120 (place stage of the same build), 55,528
   * - cell area
     - 7,900.9 um\ :sup:`2`
   * - utilisation (cells, taps and macros)
     - 48.5%
   * - clock skew, latency, slew
     - 30.5 ps, 256 ps, 33.3 ps
   * - port skew
     - 18.0 ps
   * - power in the workload run
     - 81.4 mW, of which 62.9 mW in the SRAMs
   * - static IR drop
     - 1.24% (8.6 mV)
   * - wire length
     - 994,210 um, 0 router markers
   * - mutants
     - 29 of 30 general, 17 of 20 control (survivors 2, 94, 96 and 110)

The project's own checks ran on the same layout (``make checks``): the scan
shift passed through all 16 chains of the final netlist, the four-state check
passed on the RTL and on the final netlist, the reset assertion check passed
on the synthesised and final netlists, the final netlist proved equal to the
RTL, and ``make check_targets`` gave an SLVT share of 5.63% and both fixed
latencies at 7 and 40 cycles, with 46.02% utilisation at the floorplan.
runs/signoff.csv now holds the figures of this run. The estimates and the drc sample are as in the second run.

Fifth run: the closed base
--------------------------

The base as closed adds the spare cells and the three hold changes of
runs/hold_buffers.rst to the second base revision; the RTL and the outline are
unchanged. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ae5ad72 with an empty build/ (40 minutes on 8 threads: synthesis, every
layout stage, the final netlist proved equal to the RTL, the pin-order view,
the whole sign-off and the project's checks).

::

    PASS  slack        48 of 48 items passed, 873 s
    PASS  ir           2 of 2 items passed, 1784 s
    PASS  drc          3 of 3 items passed, 1791 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 2001 s
    SIGNOFF PASS minv: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks then failed at the scan shift check, with ``4 scan flops
of the netlist lie on no chain``: the four spare flops, which are in no chain
until an ECO uses them. The check now passes by a flop with a ``spare_`` name, tied
inputs and no load, and fails on one taken off its tie (``make
scan_shift_spare_bad``). ``make checks`` with that fix, on the same layout
built again from the same files, passed every check: the scan shift through
all 16 chains with the 4 unused spares, the four-state check on the RTL and
the final netlist, the reset assertion check, and check_targets (SLVT 7.36%,
L6 reserve 432.7 ps, latencies 7 and 40 cycles).

.. list-table:: Worst slack of the fifth run (ns)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - 0.037
     - 0.030
     - 0.245
     - 0.017
     - 0.324
     - 0.010
   * - shift
     - 5.807
     - 0.030
     - 6.099
     - 0.017
     - 6.261
     - 0.010

.. list-table:: Figures of the fourth and fifth runs
   :header-rows: 1

   * - figure
     - fourth run (second base)
     - fifth run (closed base)
   * - cells routed (taps and fill aside)
     - 55,528
     - 53,028 (194 spares and 25 ties among them)
   * - cell area
     - 7,900.9 um\ :sup:`2`
     - 7,622.5 um\ :sup:`2`
   * - clock skew, latency, slew
     - 30.5 ps, 256 ps, 33.3 ps
     - 44.5 ps, 236 ps, 35.1 ps
   * - port skew
     - 18.0 ps
     - 34.6 ps
   * - power in the workload run
     - 81.4 mW
     - 81.3 mW, 62.9 mW of it in the SRAMs
   * - static IR drop
     - 1.24% (8.6 mV)
     - 1.32% (9.3 mV)
   * - wire length
     - 994,210 um
     - 996,942 um, 0 router markers
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (survivors 2, 94, 96 and 110, see the testbench description)

Skew and port skew grew. The SRAMs are now clocked one tree level ahead of
their registers, and the QR write and detector ports reach SRAM pins, so this
is the likely cause; it was not traced further. Both stay within the clocks
check's bounds. runs/signoff.csv holds the figures of this run.

Sixth run: the closed base from an empty build
----------------------------------------------

``make signoff-base`` ran again on a clean checkout of commit a85b3d8, with an
empty build/ and without ``--record`` (50 minutes on 8 threads, beside other
jobs): synthesis, every layout stage, the final netlist proved equal to the
RTL (3,493 points, none open), the pin-order view, the whole sign-off and the
project's checks, in one run.

::

    PASS  slack        48 of 48 items passed, 1035 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    scan shift: 6924 of 6928 scan flops on a traced chain, 4 unused spares, 0 on none
    scan shift: PASS, 16 chains
    check_targets: L6 setup reserve at SS: 432.7 ps worst of 132 pins (g_lane[3].lane_unit.result6[11]$_DFF_P_/D), extracted parasitics, PASS
    check_targets: 15 rows without failure, 0 failed

The layout and every figure equal those of the fifth run, so the record check
passed against runs/signoff.csv. The four-state check passed on the RTL and the
final netlist, and the reset assertion check on the synthesised and final
netlists. The same configuration with ``--release``, run on the fifth run's
layout, also ended in SIGNOFF PASS with 30 checks.

Seventh run: all three levels from an empty build
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
c09bfdf with an empty build/, on 8 threads (153 minutes): for each of the
base, ECO 1 and ECO 2 it built the layout to GDS, proved the netlist equal to
its RTL, ran the whole sign-off with the release bars on its configuration
and the project's own checks on its layout. The ECO layouts are those of the
stage that holds its wired spares (runs/eco_revision.rst). The final DEF of
each ECO is byte for byte the one of the run with ``--record`` that wrote its
rows of runs/signoff.csv, and the record check passed at every level.

::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - proofs (points, none open)
     - sign-off (release bars)
     - own checks
   * - base
     - 3,493
     - PASS, 30 checks, 40 minutes
     - scan shift of 16 chains, four-state RTL and netlist, reset assertion, check_targets (L6 reserve 432.7 ps)
   * - ECO 1
     - 3,493, 17,381, 17,381
     - PASS, 30 checks, 39 minutes
     - the same, L6 375.9 ps, SLVT 7.32%, macros at their base places, 273 cells added (0.51%)
   * - ECO 2
     - 3,493, 17,385, 31,253
     - PASS, 30 checks, 44 minutes
     - the same with chain 13 at 459 cells, L6 375.9 ps, 35 cells added (0.07%, 0.58% against the base)

Worst slack of the three levels, setup at SS, TT and FF: base +36.7, +244.7,
+324.1 ps, ECO 1 +36.7, +245.6, +323.7 ps, ECO 2 +36.7, +244.5, +323.6 ps. Hold: base and
ECO 1 +30.3, +17.0, +10.0 ps, ECO 2 +30.2, +16.9, +10.0 ps. IR drop 1.32% on each.

Eighth run: all four levels from an empty build
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
fd01809 with an empty build/, on 8 threads (251 minutes, beside five DRC
draws of the metal revision and the base and a CI run on the other cores):
for each of the base, ECO 1, ECO 2 and ECO 3 it built the layout to GDS,
proved the netlist equal to its RTL, ran the whole sign-off with the release
bars on its configuration and the project's own checks on its layout. The
DEFs of the base, ECO 1 and ECO 2 are byte for byte those of the seventh run,
and their GDS differ only in the date fields of the headers. ECO 3's DEF,
netlists and reports are byte for byte those of the development run in
runs/metal_revision.rst and of the run of minv_eco3.toml with ``--record``
that wrote its rows of runs/signoff.csv. The record check passed at every
level.

::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - proofs (points, none open)
     - sign-off (release bars)
     - own checks
   * - base
     - 3,493
     - PASS, 30 checks, 46 minutes
     - scan shift of 16 chains, four-state RTL and netlist, reset assertion, check_targets (L6 reserve 432.7 ps)
   * - ECO 1
     - 3,493, 17,381, 17,381
     - PASS, 30 checks, 53 minutes
     - the same, L6 375.9 ps, SLVT 7.32%, macros at their base places, 273 cells added (0.51%)
   * - ECO 2
     - 3,493, 17,385, 31,253
     - PASS, 30 checks, 46 minutes
     - the same with chain 13 at 459 cells, L6 375.9 ps, 35 cells added (0.07%, 0.58% against the base)
   * - ECO 3
     - 3,493, 17,387, 31,253
     - PASS, 30 checks, 47 minutes
     - the same with chain 13 at 460 cells, L6 375.9 ps, the netlist of the layout equal to the rewired one
       instance by instance, and no cell added, removed, resized or moved (12 spares, 27 tie pins, 30 nets
       rerouted, V5 and above unchanged); the table fails on a moved cell and a removed filler

The figures of the base, ECO 1 and ECO 2 equal the seventh run's. For the
metal revision, setup at SS, TT and FF is +36.7, +244.5, +323.9 ps, hold +30.6, +16.9, +10.0 ps, the
IR drop 1.32%, clock skew 44.4 ps with a port skew of 34.5 ps; its frozen check held
the base layers, V5 to Pad, pins, pin order, outline and clock tree
unchanged with 30 nets rerouted, and its disturbance goal (cells added plus
moved, at most 0) measured 0. Its mutant draw caught 29 of 30 general and 18 of 20 control mutants (survivors 2, 94 and 96, traced as unreachable at LANES = 4 in tb/README.rst).
runs/worst_paths.rst holds the worst paths of the base and of the metal
revision from this run's timing reports.

Ninth run: all five levels from an empty build, failed at the grade
-------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=10`` ran on a clean checkout
of commit b8f534a with an empty build/ (157 minutes; the layout steps keep
their own 8 threads, the sign-off command took 10). The base, ECO 1, ECO 2
and ECO 3 each built to GDS, proved equal to their RTL with every point
decided (3,493; 3,493, 17,381, 17,381; 3,493, 17,385, 31,253; 3,493, 17,387,
31,253), passed the whole sign-off with the release bars and passed every own
check::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eighth run's files were not on the machine of this run, so its DEFs were
compared with those that ``make`` at commit fd01809, the eighth run's and
release 1.1's commit, built on a clean checkout there without the sign-off
(``make gds`` and the ECO stages of each level's ``signoff-*`` recipe): the
final DEFs and netlists of the base, ECO 1, ECO 2 and ECO 3 are byte for byte
the same, and the GDS differ only in the date fields of the headers (1,016
bytes for the base). The grade's DEF and netlist are byte for byte those of
``make grade-gds`` at the same commit in the development build. The figures
of the four released levels equal the eighth run's.

The grade's level failed::

    SIGNOFF FAIL minv_1ghz (not signed off): 20 passed; failed: design, bench, coverage, mutants,
      gatesim, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Each failed check named the same cause: build/grade/tb/minv_tb.sv and the
folder build/grade/cases did not exist. ``signoff-grade`` built the layout and
proved it (3,493 points, none open) but not the grade's bench copy and cases,
which the development build had made through the grade's bench targets, so
the fault did not show there. Every layout check passed: setup +33.4 ps and
hold +10.4 ps at the grade's worst corners, 0 DRC markers in 105 windows.
Commit 0b85bb7 makes ``signoff-grade`` build the bench copy and the cases
after the layout, as ``signoff-eco3`` does for ECO 3. On this run's build,
with that fix, the grade's design and bench checks passed (``signoff run
signoff/minv_1ghz.toml --only design,bench``: 14 and 16 items) and ``make
grade-checks`` passed. The release was then run again from the start.

runs/layout_digests.txt holds this run's digests of each level's final DEF
and netlist (``make layout-digests``); ``make signoff`` now ends by holding
its build to them (``make layout-digests-check``).

Tenth run: all five levels from an empty build, release 1.2
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=10`` ran on a clean checkout
of commit 932c258 with an empty build/, on a machine laid anew since the
ninth run (180 minutes; the layout steps keep their own 8 threads, the
sign-off command took 10; a CI run shared the first 20 minutes). For each of
the base, ECO 1, ECO 2, ECO 3 and the 1 GHz grade it built the layout to
GDS, proved the netlist equal to its RTL with every point decided, ran the
whole sign-off with the release bars on its configuration and the project's
own checks on its layout::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Last, ``make layout-digests-check`` found all ten final DEFs and netlists
byte for byte those of runs/layout_digests.txt (the ninth run's, whose four
released layouts equal what ``make`` at commit fd01809, release 1.1, builds),
and its bad input, a record with one changed digest, failed on that digest
alone. So the base, ECO 1, ECO 2 and ECO 3 rebuild as released, and the
grade as in the ninth run and its development build.

.. list-table::
   :header-rows: 1

   * - level
     - proofs (points, none open)
     - sign-off (release bars)
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
     - own checks
   * - base
     - 3,493
     - PASS, 30 checks, 28 minutes
     - +36.7, +244.7, +324.1
     - +30.3, +17.0, +10.0
     - scan shift of 16 chains, four-state RTL and netlist, reset assertion, check_targets (15 rows, L6
       reserve 432.7 ps)
   * - ECO 1
     - 3,493, 17,381, 17,381
     - PASS, 30 checks, 26 minutes
     - +36.7, +245.6, +323.7
     - +30.3, +17.0, +10.0
     - the same, macros at their base places, change table
   * - ECO 2
     - 3,493, 17,385, 31,253
     - PASS, 30 checks, 26 minutes
     - +36.7, +244.5, +323.6
     - +30.2, +16.9, +10.0
     - the same with chain 13 at 459 cells
   * - ECO 3
     - 3,493, 17,387, 31,253
     - PASS, 30 checks, 30 minutes
     - +36.7, +244.5, +323.9
     - +30.6, +16.9, +10.0
     - the same with chain 13 at 460 cells, the layout's netlist equal to the rewired one, the metal-only table
   * - 1 GHz grade
     - 3,493
     - PASS, 29 checks, 33 minutes
     - +33.4, +172.1, +230.7
     - +32.2, +17.5, +10.4
     - scan shift of 16 chains, four-state RTL and netlist, reset assertion, check_targets (7 and 40 cycles,
       SLVT 14.26%, 46.50% at the floorplan), the floorplan and scan check against the released pins and
       macro places (18 checks), the pin-order view equal to the released one

The minutes are those of each ``signoff run``, whose slowest check (sdc) set
them. Each of the 73 figures that runs/signoff.csv holds equals this run's,
and the setup and hold figures above equal the eighth run's for the four
released levels and the grade's third run with ``--record``
(runs/grade_1ghz.rst). IR drop is 1.32% on the released levels and 1.66%
on the grade, clock skew 44.4 and 21.1 ps, port skew 34.5 and 10.7 ps on the
metal revision and the grade, 0 judged DRC markers in 105 windows on each,
and mutant draws of 29 of 30 general mutants on each level and 17, 17, 18, 18
and 18 of 20 control mutants (survivors 2, 110, 94 and 96 on the base and
ECO 1, 2, 94 and 96 on the others, traced as unreachable at LANES = 4 in
tb/README.rst). The grade has one check fewer than the released levels: its
configuration holds neither a frozen start, as the ECO levels do, nor rebuilt
files, as the base does (its pin-order view is held by the project's own
check).

``make -j 2 handoff`` then built the views of all four revisions from this
run's build and read them back (integration notes).

Eleventh run: all six levels from an empty build, release 1.3
-------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=10`` ran on a clean checkout
of commit c10aa4d with an empty build/ (183 minutes, from 16:57; DRC draws on
the derivative's development build and a CI run shared the cores for the
first 80 minutes). For the base, ECO 1, ECO 2, ECO 3 and the 1 GHz grade it
built the layout to GDS, proved the netlist equal to its RTL with every point
decided, ran the whole sign-off with the release bars and the project's own
checks, all passing. At the compact derivative it built the layout, proved it
(3,493 points, none open) and ran the sign-off, which failed one check::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/compact/handoff/pin_order/pin_order.rst
    SIGNOFF FAIL minv_compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The derivative's rebuilt check compares its committed pin-order view with the
one built from its final DEF, and ``signoff-compact`` wrote that view only in
the own checks after the sign-off, where ``signoff-base`` writes the base's
before it. ``make`` stopped there, so the derivative's own checks and the
digest check did not run in this run. Commit bd83ab7 writes the view before
the sign-off. Every other check of the derivative passed, with the figures of
its development run.

The twelve final DEFs and netlists of this run are byte for byte those of
runs/layout_digests.txt (``scripts/layout_digests.py check`` on the run's
build): the base, ECO 1, ECO 2 and ECO 3 rebuild as released in release 1.1,
the grade as in release 1.2, and the derivative as in its development build.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off (release bars)
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
     - IR drop, clock skew, port skew
   * - base
     - PASS, 30 checks, 29 minutes
     - +36.7, +244.7, +324.1
     - +30.3, +17.0, +10.0
     - 1.32%, 44.5 ps, 34.6 ps
   * - ECO 1
     - PASS, 30 checks, 23 minutes
     - +36.7, +245.6, +323.7
     - +30.3, +17.0, +10.0
     - 1.32%, 44.4 ps, 34.6 ps
   * - ECO 2
     - PASS, 30 checks, 26 minutes
     - +36.7, +244.5, +323.6
     - +30.2, +16.9, +10.0
     - 1.32%, 44.4 ps, 34.5 ps
   * - ECO 3
     - PASS, 30 checks, 24 minutes
     - +36.7, +244.5, +323.9
     - +30.6, +16.9, +10.0
     - 1.32%, 44.4 ps, 34.5 ps
   * - 1 GHz grade
     - PASS, 29 checks, 26 minutes
     - +33.4, +172.1, +230.7
     - +32.2, +17.5, +10.4
     - 1.66%, 21.1 ps, 10.7 ps
   * - compact derivative
     - FAIL, rebuilt alone; 29 checks passed, 18 minutes
     - +42.9, +238.7, +314.8
     - +27.5, +17.5, +9.5
     - 1.78%, 25.2 ps, 14.3 ps

The IR drops are estimates (typical-only SRAM model). The first five levels
give the tenth run's figures.

The derivative's level was then run again on the same build, after the
checkout was brought to commit bd83ab7 (which changes only the order of
``signoff-compact``): ``make signoff-compact SIGNOFF_FLAGS=--release
THREADS=12`` found the layout up to date, proved it again (3,493 points, none
open), wrote the pin-order view, and the sign-off passed with the release
bars in 16 minutes::

    SIGNOFF PASS minv_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks all passed: scan shift of 16 chains, four-state RTL and
netlist, reset assertion, check_targets (20 rows: die 37,895.3 um\ :sup:`2`,
aspect 1.600, latencies 7 and 40 cycles, SLVT 6.88%), the floorplan and scan
check (21 items) and the pin-order view equal to the committed one. Then
``make layout-digests-check`` found all twelve files equal to
runs/layout_digests.txt, and its bad input failed on the changed digest. The
figures are those above, with mutants 29 of 30 and 18 of 20 (survivors 2, 94
and 111 in this draw). So every level passed the release bars on one build
from an empty build/, but not in one ``make signoff`` at one commit: the
derivative's level ran at bd83ab7, the others at c10aa4d, whose layout
scripts and configurations are the same.

Twelfth run: all six levels at one commit, release 1.3
------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=14`` ran on a clean checkout
of commit 0e042d9 with an empty build/ (7,224 s, 120 minutes, from 20:51; the
layout steps keep their own 8 threads, the sign-off command took 14, and
nothing else shared the cores). For each of the six levels it built the
layout to GDS, proved the netlist equal to its RTL with every point decided,
ran the whole sign-off with the release bars and the project's own checks,
all passing, and then held the twelve final DEFs and netlists to
runs/layout_digests.txt::

    SIGNOFF PASS minv: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    layout digests: PASS, all 12 files equal runs/layout_digests.txt

``make`` ended with exit status 0, and the digest check's bad input (one
changed digest) failed as it should. So the base, ECO 1, ECO 2 and ECO 3
rebuild as released in release 1.1, the grade as in release 1.2, and the
derivative as in its development build and the eleventh run; all six levels
pass at one commit in one ``make signoff`` from an empty build/.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off (release bars), sdc check's end
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
     - IR drop, clock skew, port skew
     - mutants: general, control (survivors)
   * - base
     - PASS, 30 checks, 926 s
     - +36.7, +244.7, +324.1
     - +30.3, +17.0, +10.0
     - 1.32%, 44.5 ps, 34.6 ps
     - 29 of 30, 18 of 20 (2, 94, 110)
   * - ECO 1
     - PASS, 30 checks, 969 s
     - +36.7, +245.6, +323.7
     - +30.3, +17.0, +10.0
     - 1.32%, 44.4 ps, 34.6 ps
     - 29 of 30, 18 of 20 (2, 94, 110)
   * - ECO 2
     - PASS, 30 checks, 974 s
     - +36.7, +244.5, +323.6
     - +30.2, +16.9, +10.0
     - 1.32%, 44.4 ps, 34.5 ps
     - 29 of 30, 18 of 20 (2, 94, 111)
   * - ECO 3
     - PASS, 30 checks, 980 s
     - +36.7, +244.5, +323.9
     - +30.6, +16.9, +10.0
     - 1.32%, 44.4 ps, 34.5 ps
     - 30 of 30, 18 of 20 (94, 111)
   * - 1 GHz grade
     - PASS, 29 checks, 1,016 s
     - +33.4, +172.1, +230.7
     - +32.2, +17.5, +10.4
     - 1.66%, 21.1 ps, 10.7 ps
     - 30 of 30, 18 of 20 (94, 111)
   * - compact derivative
     - PASS, 30 checks, 689 s
     - +42.9, +238.7, +314.8
     - +27.5, +17.5, +9.5
     - 1.78%, 25.2 ps, 14.3 ps
     - 30 of 30, 18 of 20 (94, 111)

The figures are read from each level's report.json in the run's build. They
equal the eleventh run's, as the layouts are byte for byte the same. The IR
drops are estimates (typical-only SRAM model). Every level had 0 judged DRC
markers (105 windows, 80 on the derivative). The derivative's own checks gave
die 37,895.3 um\ :sup:`2` (244.944 x 154.710 um), aspect 1.600, utilisation
62.11% at the floorplan and 64.45% routed, latencies 7 and 40 cycles, SLVT
6.88% of the routed cells (3,753 of 54,571), 20 check_targets rows without
failure.

The mutant draws differ from the eleventh run's in what the command settles
before simulation: it set aside 96 by its own rule at every level and proved
2 equivalent to the design at ECO 3, the grade and the derivative, whose
general draws then caught 30 of 30. Survivor 111 at ECO 2, ECO 3, the grade
and the derivative is the site of the base's survivor 110 (bank 0, x12, lane
3), traced through this run's mutated netlists; the testbench description
gives the trace and why 2, 94 and 110 can't reach the pins at LANES = 4.

``make -j 2 handoff`` then wrote the views of all five revisions from this
build and read each back, PASS (178 s); the derivative's worst setup slacks
against its port budgets were +0.112, +0.243 and +0.316 ns at SS, TT and FF,
as in the eleventh run.

The earlier records gave the derivative's SLVT share as 5.51%; the share in
its released layout, in the bd83ab7 run of its level and in this run, is
6.88% (3,753 of 54,571 cells), and the records now say so.
