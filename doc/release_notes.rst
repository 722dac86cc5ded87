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
     - fifth and sixth whole runs of signoff/minv.toml, SIGNOFF PASS, from an empty build/ (ae5ad72, a85b3d8); the same
       configuration with ``--release``, SIGNOFF PASS with 30 checks
   * - ECO
     - ECO 1 (round half to even at each lane's L6 output) and ECO 2 (STATUS.ILL_CONDITIONED, IRQ_ENABLE
       bit 1 ILL_CONDITIONED_EN, ID revision 0x02), as patches in eco/ on a copy of the RTL
     - ``make eco1`` on a copy of the routed base, then ``make eco2`` on a copy of the ECO 1 layout
       (build/eco2)
     - signoff/minv_eco1.toml and signoff/minv_eco2.toml, each SIGNOFF PASS with 29 checks; both layouts
       proved equal to their patched RTL with every point decided

The registers differ between the revisions as the interface description
gives them (section "ECO revision"). The ECO revision added 376 cells to the
base and moved none, 0.71% of its instances, and keeps the base's frozen items,
as the frozen checks of both ECO configurations show.

Figures
-------

Both revisions meet the specification's targets at SS, TT and FF: setup
slack of at least +36.3 ps, hold of at least +10.0 ps, an IR drop of 1.32% of
the 3% allowed, SLVT at 7.4% at most, the tile in 1,024 cycles and the fixed
latencies at 7 and 40 cycles. The run records hold the figures of each run
(runs/signoff.rst, runs/eco_revision.rst), and runs/signoff.csv the ones the
sign-off command compares.

Open items
----------

- The release bars (``signoff run --release``) have run on the base
  configuration alone, and ``make signoff`` has not built and checked all three
  levels in one run from an empty build/.
- The figures through the SRAMs, the power and the IR drop are estimates, as
  fakeram7_64x256 has a typical Liberty view and no layout, and the GDS holds
  the SRAMs as empty cells.
- The drc check judges 105 of the die's 522 windows.
- The four mutant survivors of the base are unobservable at LANES = 4, and the
  whole ECO runs used the rounding vectors before the cases that kill ECO 1's
  mutant 28.
- Most spares that the ECO patches wired were rebuilt from new cells by the
  layout tool's netlist update; 44 are in use.
- The spare cycle of the core-reset flag under double metastability (design
  review, DR-12) is argued, not simulated.
