Release notes
=============

Release 1.3
-----------

Release 1.3 adds a fifth deliverable, the compact derivative, to the
revisions and the grade of releases 1.0 to 1.2, which stay as released: their
RTL, ECO patches, layout scripts and sign-off configurations give the same
final DEFs and netlists byte for byte (runs/layout_digests.txt). The layout
scripts changed only under settings that the released levels leave off.

.. list-table::
   :header-rows: 1

   * - deliverable
     - contents
     - layout
     - sign-off
   * - compact derivative
     - the metal revision's RTL, unchanged, at clk 1.25 ns and hclk 2.5 ns; the same ports, budgets,
       registers, ID (revision 0x03) and port cycles
     - ``make compact-gds`` (build/compact/pnr): die 244.944 x 154.710 um (37,895 um\ :sup:`2`), core at
       1.600, factor and weight SRAMs in columns, pins of its own on the released edges and layer pairs, the
       spare plan of the base
     - signoff/minv_compact.toml with ``--release`` in the twelfth whole run, ``make signoff`` from an empty
       build/ at 0e042d9 with the five earlier levels: SIGNOFF PASS; the netlist proved equal to its RTL
       with every point decided

A neighbour of the cost-down SoC sees the metal revision's ports and cycles at
new places along the same edges, given in the derivative's own pin-order view
(doc/pin_order_compact.rst), and a block a quarter smaller. Its views are
built by ``make handoff`` as the revision ``compact`` (integration notes,
"Compact derivative").

The twelfth whole run, ``make signoff SIGNOFF_FLAGS=--release`` from an
empty build/ on a clean checkout of 0e042d9, passed all six levels with the
release bars and every own check, and all twelve final DEFs and netlists
equal runs/layout_digests.txt. The eleventh run, at c10aa4d, had stopped at
the derivative's rebuilt check, as its pin-order view was written after its
sign-off (fixed in bd83ab7).

Open in release 1.3: the figures through the SRAMs, power and IR drop are estimates; DRC
is known for 208 of the derivative's 400 windows; the flow has no check of
its own for the slew of the scan enable tree, which both modes hold constant;
the sign-off's mutant draw differs from run to run at one layout.
The items of releases 1.2 and 1.1 stay open for the levels they name (MINV
slot, section "Release 1.3").

Release 1.2
-----------

Release 1.2 adds a fourth deliverable, the 1 GHz speed grade of the metal
revision, to the three revisions of releases 1.0 and 1.1, which stay as
released: their RTL, ECO patches, layout scripts and sign-off configurations
are unchanged, and ``make signoff`` rebuilds their final DEFs and netlists
byte for byte (runs/layout_digests.txt, equal to what ``make`` builds at the
release 1.1 commit fd01809).

.. list-table::
   :header-rows: 1

   * - deliverable
     - contents
     - layout
     - sign-off
   * - 1 GHz speed grade
     - the metal revision's RTL, unchanged, for clk at 1.0 ns (hclk 2.5 ns), with the core port budgets at the
       release's share of the period; the same registers, ID (revision 0x03) and port cycles
     - ``make grade-gds`` (build/grade/pnr): synthesised at 1.0 ns, in the released outline, pins and macro
       places, with the spare plan of the base
     - signoff/minv_1ghz.toml with ``--release`` in the tenth whole run, ``make signoff`` from an empty
       build/ (932c258): SIGNOFF PASS; the netlist proved equal to its RTL with every point decided

The grade replaces the 800 MHz block in the SoC floorplan with no change
there. A neighbour sees it complete each command in the same clk cycle as the
metal revision, which at 1.0 ns comes sooner (interface description, "1 GHz
speed grade"). Its views are built by ``make handoff`` as the revision
``grade`` (integration notes, "1 GHz speed grade").

Open in release 1.2: the locked bench's flag_race and ill_conditioned runs
fail on their own hclk planning at hclk 2.5 ns and run at 2.0 ns on the grade
(tb/pending); the core-reset flag hold has one cycle of margin at the grade's
clock ratio; DRC is known for 288 of the grade's 522 windows; the figures
through the SRAMs, power and IR drop are estimates. The items of release 1.1
stay open for the released revisions (MINV slot, sections "Release 1.2"
and "Release 1.1").

Release 1.1
-----------

Release 1.1 adds a third revision, the metal revision, to the two of
release 1.0, which stay as released: their RTL, layouts, layout scripts and
sign-off configurations are unchanged, and ``make signoff`` rebuilds both
byte for byte. The metal revision is the ECO revision with a saturation
interrupt (IRQ_ENABLE bit 2 SATURATED_EN, ID revision 0x03), made in metal
alone on the ECO revision's layout: no cell is added, removed, resized or
moved, and the masks from V5 upwards are those of the ECO revision. Its
registers are in the interface description (section "Metal revision").

.. list-table::
   :header-rows: 1

   * - revision
     - contents
     - layout
     - sign-off
   * - metal
     - the ECO revision with ECO 3 (IRQ_ENABLE bit 2 SATURATED_EN, the SATURATED term of the core interrupt
       level, ID revision 0x03), as a third patch in eco/ on a copy of the RTL
     - ``make eco3`` on a copy of the ECO 2 layout (build/eco3): 11 spare gates and a spare flop rewired,
       29 nets rerouted on M1 to M5
     - signoff/minv_eco3.toml with ``--release`` in the eighth whole run, ``make signoff`` from an empty
       build/ (fd01809): SIGNOFF PASS with 30 checks; the layout proved equal to its patched RTL with every
       point decided

The hand-off of each revision now holds its routed database and DEF with a
checksum file, and ``make handoff`` builds the views of all three revisions
(integration notes). The findings on release 1.0 are recorded in runs/: five
further DRC seeds on the base and the metal revision (runs/drc_seeds.rst),
the worst paths of the base and the metal revision (runs/worst_paths.rst),
and the trace of the skew that grew between the fourth and fifth runs
(runs/clock_skew.rst). The flag race bench now sweeps the shortest core reset
over every hclk phase and fails on a flag hold of 4 (testbench, Shortest core
reset).

The same eighth run signed off the base and the ECO revision again with
their release 1.0 configurations (SIGNOFF PASS, 30 checks each). The metal
revision meets the same targets as the ECO revision, with the figures of
the README's table.

Open items of release 1.1, beyond those of release 1.0 that still hold (the
estimates through the SRAMs, the unobservable mutants, the two rebuilt ECO 2
spares, the 10 ps of hold at FF and the late-synchroniser model that is not
the check):

- The drc check judged 284 of the 522 windows over six draws on the base and
  on the metal revision, and 238 windows have never been judged.
- The clock and port skews are set by the QR write-port branch, which the
  SRAM clock move put 22 ps late. Both are within their limits, and a fix
  waits for the next change of the base layout.
- The ECO 3 bench measures the set-over-clear of SATURATED against TILE_DONE,
  reads no STATUS while a saturating tile runs, and its crafted saturating
  subcarriers have no committed generator.

Release 1.0
-----------

Release 1.0 of the MINV slot holds two revisions of the same block, with one
outline, one pin placement, one macro placement and one clock tree. You
integrate either with the views that ``make handoff`` builds for it (see the
integration notes).

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - contents
     - layout
     - sign-off
   * - base
     - the frozen RTL at LANES = 4, truncation at each lane's L6 output, STATUS bit 5 and IRQ_ENABLE bit 1
       reserved, ID revision 0x01, 194 spare cells
     - ``make gds`` (build/pnr)
     - signoff/minv.toml with ``--release`` in the seventh whole run, ``make signoff`` from an empty build/
       (c09bfdf): SIGNOFF PASS with 30 checks; the fifth and sixth whole runs (ae5ad72, a85b3d8) gave the same
       layout and figures
   * - ECO
     - ECO 1 (round half to even at each lane's L6 output) and ECO 2 (STATUS.ILL_CONDITIONED, IRQ_ENABLE
       bit 1 ILL_CONDITIONED_EN, ID revision 0x02), as patches in eco/ on a copy of the RTL
     - ``make eco1`` on a copy of the routed base, then ``make eco2`` on a copy of the ECO 1 layout
       (build/eco2)
     - signoff/minv_eco1.toml and signoff/minv_eco2.toml with ``--release`` in the same seventh run, each
       SIGNOFF PASS with 30 checks; both layouts proved equal to their patched RTL with every point decided

The registers differ between the revisions as the interface description
gives them (section "ECO revision"). The ECO revision added 308 cells to the
base, 120 spare cells among its logic, and moved none, 0.58% of its
instances, and keeps the base's frozen items, as the frozen checks of both
ECO configurations show.

Figures
~~~~~~~

Both revisions meet the specification's targets at SS, TT and FF: setup
slack of at least +36.7 ps, hold of at least +10.0 ps, an IR drop of 1.32% of
the 3% allowed, SLVT at 7.4% at most, the tile in 1,024 cycles and the fixed
latencies at 7 and 40 cycles; the L6 setup slack is 432.7 ps in the base and
375.9 ps with the rounding of ECO 1. The run records hold the figures of each run
(runs/signoff.rst, runs/eco_revision.rst), and runs/signoff.csv the ones the
sign-off command compares.

Open items
~~~~~~~~~~

- The figures through the SRAMs, the power and the IR drop are estimates, as
  fakeram7_64x256 has a typical Liberty view and no layout, and the GDS holds
  the SRAMs as empty cells.
- The drc check judges 105 of the die's 522 windows.
- The four mutant survivors of the base are unobservable at LANES = 4.
- Two of the ten spares that ECO 2's patch wires were rebuilt from new cells,
  as the layout's netlist update takes their inputs from equal nets.
- The core-reset flag race (design review, DR-12) is simulated with
  synchronisers that settle late inside a 100 ps window. A model that delays
  every change by a cycle fails 1 of 354 trials, and the race's bench run does
  not try the shortest core reset at every clock phase.
