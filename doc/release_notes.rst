Release notes
=============

Release 1.0 of the MINV slot holds two revisions of the same block, with one
outline, one pin placement, one macro placement and one clock tree. You
integrate either with the views that ``make handoff`` builds for it (see the
integration notes).

Revisions
---------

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
-------

Both revisions meet the specification's targets at SS, TT and FF: setup
slack of at least +36.7 ps, hold of at least +10.0 ps, an IR drop of 1.32% of
the 3% allowed, SLVT at 7.4% at most, the tile in 1,024 cycles and the fixed
latencies at 7 and 40 cycles; the L6 setup slack is 432.7 ps in the base and
375.9 ps with the rounding of ECO 1. The run records hold the figures of each run
(runs/signoff.rst, runs/eco_revision.rst), and runs/signoff.csv the ones the
sign-off command compares.

Open items
----------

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
