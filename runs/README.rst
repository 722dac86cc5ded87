Runs
====

Each row is a run of the flow that decided something. Slack is at the SS
corner in func mode, with 5% derates and the uncertainty of the specification.
Before the clock tree, clocks are ideal and hold is not repaired. Overflow is
that of a trial global route against the real tracks. Cell area excludes the
macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
     - record
   * - trial placement
     - 3
     - detailed placement, trial global route
     - 0 (+51.3)
     - 0
     - not repaired
     - 0
     - not run
     - about 6,170, from 47.08% of the 271.7 x 169.8 um core
     - placement.rst
   * - placement
     - 4
     - detailed placement, trial global route
     - 0 (+47.7)
     - 0
     - not repaired
     - 0
     - not run
     - 7,427 (core 279.2 x 174.4 um)
     - placement.rst
   * - routed
     - 4
     - GDS, signoff slack, electrical, clocks and routing
     - 0 (+39.1)
     - 0
     - +7.8 ps at FF
     - 0
     - 0
     - 7,935
     - route.rst
   * - first whole sign-off
     - 4
     - SIGNOFF FAIL (structure, drc, record)
     - 0 (+39.1)
     - 0
     - +7.8 ps at FF
     - 0
     - 187 in 105 windows
     - 7,935
     - signoff.rst
   * - grid vias limited, second whole sign-off
     - 4
     - SIGNOFF PASS
     - 0 (+49.6)
     - 0
     - +9.9 ps at FF
     - 0
     - 0 in 105 windows
     - 7,909
     - signoff.rst
   * - reset synchronisers with plain stages (second base revision), third whole sign-off
     - 4
     - SIGNOFF FAIL (gatesim, the bench's reset model at power-up)
     - 0 (+36.2)
     - 0
     - +9.7 ps at FF
     - 0
     - 0 in 105 windows
     - 7,901
     - signoff.rst
   * - bench's reset model fixed, fourth whole sign-off
     - 4
     - SIGNOFF PASS
     - 0 (+36.2)
     - 0
     - +9.7 ps at FF
     - 0
     - 0 in 105 windows
     - 7,901
     - signoff.rst
   * - hold changes A: scan chains grouped by clock branch
     - 4
     - GDS
     - 0 (+28.5, the flow's figure)
     - 0
     - +10.7 ps at FF
     - 0
     - 0
     - 7,731
     - hold_buffers.rst
   * - hold changes A and B: delay cells for hold
     - 4
     - GDS
     - 0 (+25.8, the flow's figure)
     - 0
     - +10.3 ps at FF
     - 0
     - 0
     - 7,641
     - hold_buffers.rst
   * - hold changes A and C: SRAM clock one tree level up
     - 4
     - GDS
     - 0 (+29.5, the flow's figure)
     - 0
     - +10.1 ps at FF
     - 0
     - 0
     - 7,658
     - hold_buffers.rst
   * - hold changes A, B and C
     - 4
     - GDS
     - 0 (+18.5, the flow's figure)
     - 0
     - +10.3 ps at FF
     - 0
     - 0
     - 7,603
     - hold_buffers.rst
   * - closed base (spare cells, hold changes), fifth whole sign-off
     - 4
     - SIGNOFF PASS; own checks failed at the scan shift (unused spare flops), passed after its fix
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,623
     - signoff.rst
   * - closed base, sixth whole sign-off, make signoff-base from an empty build/
     - 4
     - SIGNOFF PASS, every own check passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,623
     - signoff.rst
   * - ECO 1 on the closed base, first sign-off run
     - 4
     - stopped: structure failed (15 unread AHB inputs not allowed in the ECO configuration, 16 spare inputs undriven)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 7,664
     - eco_revision.rst
   * - ECO 1 on the closed base, spares handed over free, whole sign-off
     - 4
     - SIGNOFF PASS
     - 0 (+36.3)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,664
     - eco_revision.rst
   * - ECO 2 on that ECO 1, whole sign-off
     - 4
     - SIGNOFF PASS
     - 0 (+36.3)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,667
     - eco_revision.rst
   * - ECO 1 with the wired spares held, whole sign-off with --record
     - 4
     - SIGNOFF PASS, own checks passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,656
     - eco_revision.rst
   * - ECO 2 on that ECO 1, whole sign-off with --record (ECO revision)
     - 4
     - SIGNOFF PASS, own checks passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,660
     - eco_revision.rst
   * - seventh whole sign-off, make signoff --release, base, ECO 1 and ECO 2 from an empty build/
     - 4
     - SIGNOFF PASS at all three levels with the release bars, every own check passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,623, 7,656, 7,660
     - signoff.rst
   * - ECO 3 (metal revision) on that ECO 2, whole sign-off with --record
     - 4
     - SIGNOFF FAIL on design alone (13 bench runs, at most 12); the runs then folded into 12 and
       ``--only design,bench --record`` passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,660
     - metal_revision.rst
   * - eighth whole sign-off, make signoff --release, all four levels from an empty build/
     - 4
     - SIGNOFF PASS at all four levels with the release bars, every own check passed
     - 0 (+36.7)
     - 0
     - +10.0 ps at FF
     - 0
     - 0 in 105 windows
     - 7,623, 7,656, 7,660, 7,660
     - signoff.rst
   * - 1 GHz grade, trial placement of the metal revision's RTL synthesised at 1.0 ns, released outline
     - 4
     - detailed placement, trial global route
     - 0 (+78.7)
     - 0
     - not repaired
     - 0
     - not run
     - 7,743.4
     - grade_1ghz.rst
   * - 1 GHz grade, trial placement with the lane multiply rebalanced across L1 and L2
     - 4
     - detailed placement, trial global route
     - 0 (+62.1)
     - 0
     - not repaired
     - 0
     - not run
     - 7,975.0
     - grade_1ghz.rst
   * - 1 GHz grade, first whole sign-off with --record (clk 1.0 ns)
     - 4
     - SIGNOFF FAIL on electrical (one clock gate's enable slew, 349.5 ps)
     - 0 (+29.6)
     - 0
     - +9.7 ps at FF
     - 0
     - 0 in 105 windows
     - 7,911.6
     - grade_1ghz.rst
   * - 1 GHz grade, second whole sign-off with --record
     - 4
     - stopped by hand once electrical had failed (338.3 ps at the new buffer's input)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - grade_1ghz.rst
   * - 1 GHz grade, third whole sign-off with --record
     - 4
     - SIGNOFF PASS, 28 checks; every own check passed
     - 0 (+33.4)
     - 0
     - +10.4 ps at FF
     - 0
     - 0 in 105 windows
     - 7,918.9
     - grade_1ghz.rst
   * - ninth whole sign-off, make signoff --release, all five levels from an empty build/
     - 4
     - SIGNOFF PASS with the release bars at the base, ECO 1, ECO 2 and ECO 3, every own check passed;
       SIGNOFF FAIL at the grade (its bench copy was not built), own checks of the grade not reached
     - 0 (+36.7; grade +33.4)
     - 0
     - +10.0 ps at FF (grade +10.4)
     - 0
     - 0 in 105 windows
     - 7,623, 7,656, 7,660, 7,660, 7,919
     - signoff.rst
   * - tenth whole sign-off, make signoff --release, all five levels from an empty build/
     - 4
     - SIGNOFF PASS with the release bars at all five levels, every own check passed; the ten final DEFs and
       netlists equal to runs/layout_digests.txt
     - 0 (+36.7; grade +33.4)
     - 0
     - +10.0 ps at FF (grade +10.4)
     - 0
     - 0 in 105 windows
     - 7,623, 7,656, 7,660, 7,660, 7,919
     - signoff.rst

   * - compact derivative: narrow bands, 11 um factor channels (candidate)
     - 4
     - detailed placement, trial global route
     - 0 (+43.5)
     - 0
     - not repaired
     - 17,184
     - not run
     - 7,545.7 (core 240.6 x 150.4 um)
     - compact_floorplan.rst
   * - compact derivative: narrow bands on the north edge (candidate)
     - 4
     - detailed placement, trial global route
     - 0 (+43.4)
     - 0
     - not repaired
     - 17,046
     - not run
     - 7,490.0
     - compact_floorplan.rst
   * - compact derivative: columns (candidate, chosen)
     - 4
     - detailed placement, trial global route
     - 0 (+60.8)
     - 0
     - not repaired
     - 0 (39 edges over the adjusted capacity, all with free tracks)
     - not run
     - 7,444.4
     - compact_floorplan.rst
   * - compact derivative: first full pass and first whole sign-off
     - 4
     - SIGNOFF FAIL (electrical: scan enable slew at 10 pins; record: no row yet)
     - 0 (+57.7)
     - 0
     - +7.2 ps at FF
     - 0
     - 0 in 80 windows
     - 7,703.7
     - compact_floorplan.rst
   * - compact derivative: scan enable tree held, whole sign-off with --record
     - 4
     - SIGNOFF PASS, every own check passed
     - 0 (+42.9)
     - 0
     - +9.5 ps at FF
     - 0
     - 0 in 80 windows
     - 7,761.5
     - compact_floorplan.rst

   * - eleventh whole sign-off, make signoff --release, all six levels from an empty build/
     - 4
     - SIGNOFF PASS with the release bars at the first five levels, every own check passed; SIGNOFF FAIL at the
       compact derivative (rebuilt: its pin-order view not yet written), its own checks not reached
     - 0 (+36.7; grade +33.4; compact +42.9)
     - 0
     - +10.0 ps at FF (grade +10.4, compact +9.5)
     - 0
     - 0 in 105 windows (compact 0 in 80)
     - 7,623, 7,656, 7,660, 7,660, 7,919, 7,761
     - signoff.rst
   * - compact derivative's level again on the eleventh run's build (bd83ab7)
     - 4
     - SIGNOFF PASS with the release bars, every own check passed; all twelve final DEFs and netlists equal to
       runs/layout_digests.txt
     - 0 (+42.9)
     - 0
     - +9.5 ps at FF
     - 0
     - 0 in 80 windows
     - 7,761
     - signoff.rst
   * - twelfth whole sign-off, make signoff --release, all six levels from an empty build/ (0e042d9)
     - 4
     - SIGNOFF PASS with the release bars at all six levels, every own check passed; all twelve final DEFs and
       netlists equal to runs/layout_digests.txt
     - 0 (+36.7; grade +33.4; compact +42.9)
     - 0
     - +10.0 ps at FF (grade +10.4, compact +9.5)
     - 0
     - 0 in 105 windows (compact 0 in 80)
     - 7,623, 7,656, 7,660, 7,660, 7,919, 7,761
     - signoff.rst

Other records: sizing.rst (the lane count from the cell count),
l6_reserve.rst (the L6 setup reserve of ECO 1), eco1_trial.rst (trials of
ECO 1 on the routed database of both base revisions), hold_buffers.rst (the
hold buffers by cause), eco_revision.rst (the two ECOs on the closed base),
metal_revision.rst (ECO 3 in metal alone), drc_seeds.rst (five more draws of
DRC windows on the base, the metal revision, the 1 GHz grade and the compact derivative),
layout_digests.txt (each level's final DEF and netlist digests, generated by
``make layout-digests``), worst_paths.rst (the worst
paths of the base, the metal revision, the 1 GHz grade and the compact derivative, generated by ``make worst-paths``)
clock_skew.rst (the sinks that set the skew), endpoints_1ghz.rst (the metal
revision's endpoints under the 1 GHz grade's bound, generated by ``make
endpoints-1ghz``), grade_1ghz.rst (the 1 GHz speed grade) and
compact_floorplan.rst (the compact derivative). signoff.csv holds the
figures that the sign-off command recorded in the fifth whole run, in the
whole runs of both ECOs with the wired spares held, in the whole run of
ECO 3, in the 1 GHz grade's third run and in the compact derivative's run
with --record.
