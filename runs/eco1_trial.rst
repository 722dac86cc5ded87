Trials of ECO 1 on the routed database
======================================

ECO 1 replaces truncation by round-half-to-even at the L6 scale output of each
lane. It was applied as a scripted stage to the routed MINV layout
(LANES = 4) of two base revisions, and each result was checked against the
patched RTL and with the sign-off command. The first base revision is the
first routed layout, with 61,559 cells with taps, fillers aside. The second
differs from it in the reset synchronisers alone, which gained two plain
stages, and was routed anew. For each trial the base layout was copied into
``build/eco1/base/`` once the route stage had ended, together with the
synthesis netlist and stages it was built from.

Flow
----

The RTL change is ``eco/eco1_rounding.patch``, applied to a copy of the RTL in
``build/eco1/rtl/``. It changes L6 of ``minv_lane`` alone and adds no flop, as
the rounding uses the guard, sticky and truncated L5 registers of the base. The
layout change is made in three steps.

#. ``eco/eco1_netlist.py`` writes a gate patch of the routed netlist. It keeps
   the saturation gates of the base and puts in front of them a rounding bit,
   a carry prefix over bits 0 to 15, 15 sum gates, the corrections for 32767
   and -1 rounded up, and a new saturation flag that also covers -32769
   rounded up into range. It finds the gates by structure and stops on any
   bit that does not match.
#. ``eco/eco1.tcl`` loads the base at both corners, removes the fillers, holds
   every base cell in place and lets the router's netlist update
   (``tools/pnr/eco_netlist.tcl``) place, repair and globally route the new
   cells. It stops if the netlist is unchanged or if more than 1% of the base
   cells are added or moved, then routes the changed nets in detail, fills,
   checks rules, wiring and supplies, and writes ``final.def``, ``final.v`` and
   the extracted timing.
#. The GDS is merged from the new DEF as in the flow.

::

    make eco1-base             # once, after the route stage
    make eco1-bench eco1-bench-bad eco1-signoff-bench
    make eco1-synth eco1 eco1-gds
    make eco1-bad eco1-equivalence eco1-signoff eco1-signoff-rtl

First trial, first base revision
--------------------------------

All figures of this section belong to the first base revision. The patch of
this trial formed the carries in four groups of four bits in series, and each
data bit of the base was an AO21 gate.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
   * - cells added, removed, resized, moved
     - none
     - 370, 2, 0, 0 (0.60%)
   * - standard cells (fillers and taps aside)
     - 55,575
     - 55,943
   * - cell area (um\ :sup:`2`)
     - 7,934.8
     - 7,979.8
   * - router markers, rule check, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS, SS func (ps)
     - +24.1
     - +24.0
   * - hold WNS, SS and FF func (ps)
     - +33.2, +10.3
     - +33.2, +10.3
   * - worst L6 setup slack, SS (ps)
     - +467.5
     - +304.9
   * - detailed route
     - 245 s (route stage)
     - 3.6 s (43 s for the ECO stage)

The 370 added cells are the 372 of the patch as the netlist update remapped
them (120 XOR2, 32 each of AND3, AND4, AND5 and OR5, 40 AND2, 18 NAND2, 16 INV,
16 AOI21, 8 each of OR4, OR2, OA21 and NOR2). Their names give the lane, the
part and the signal (``eco1_lane0_re_carry4_gate``), but for the 16 inverters
``eco14622`` to ``eco14637``, which the update made itself. The two removed cells are the OR2x2 gates
``_086743_`` and ``_086745_`` that formed the saturation flag of lanes 1 and
3. No base cell was moved or resized, and the update's repair added no buffer.
``build/eco1/reports/eco1_changes.tsv`` lists every cell with its master and
place.

The worst L6 endpoint after the ECO is the saturation flag of lane 0, at
+304.9 ps (+469.5 ps in the base). Over the 132 L6 endpoints the ECO costs
120 ps on average. The 124 data and flag endpoints lost at most 176 ps (bit 2
of the imaginary part in lane 0), and the eight sign bits, which had about
1,050 ps in the base, lost up to 497 ps. The L6 delay study expected 221 ps,
so the reserve of 350 ps holds with room.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench, patched RTL, rounding vectors (simulator, workload and random)
     - pass, 1,710 and 775 checks, ``FIGURE tile_cycles 1024``
   * - testbench, base RTL, rounding vectors (must fail)
     - fails with 25 errors in the workload run
   * - sign-off design and bench, patched RTL
     - pass, 14 and 14 items
   * - equivalence check, base ``final.v`` against the base RTL
     - equivalent, 23 s
   * - equivalence check, ``final.v`` against the patched RTL
     - no answer (exit 2) after the budget of 3,600 s, with the hints of the
       base synthesis (670 points open) and with those of the new one
   * - sign-off rtl, ECO layout against the patched RTL
     - pass, 7 of 7 items; every L6 register proved, 900 of 24,271 points of
       the unchanged multipliers and accumulators on random cycles
   * - stage on the synthesized netlist (must stop)
     - stops at 3.40% (1,381 added, 2,947 removed, 6,924 resized, 715 moved)
   * - sign-off frozen (pins, outline, clock tree)
     - pass, 0 changes each; 370 cells added, 2 removed, 777 nets rerouted
   * - sign-off equiv, against the patched base synthesis
     - pass, 6 of 6 items
   * - sign-off slack
     - pass, 48 of 48 items, setup +39.0 ps and hold +7.8 ps (base +39.1 and +7.8)

The sign-off run was ``signoff run signoff/minv_eco1.toml --only
frozen,equiv,slack -j 8``, and took 7.6 minutes::

    PASS  equiv        6 of 6 items passed, 87 s
    PASS  frozen       3 of 3 items passed, 165 s
    PASS  slack        48 of 48 items passed, 454 s
    figures: period_ns=1.25 setup_slack_ns=0.039003 hold_slack_ns=0.007765

The testbench reads ``workload.hex`` and ``random.hex`` from the folder that
``+cases`` names, so the rounding vectors were copied under those names into
``build/eco1/cases/`` and the testbench was left as it is.

What did not work
~~~~~~~~~~~~~~~~~

The router's netlist update cannot take the synthesized netlist of the patched
RTL directly. That netlist has no scan, so the update turned all 6,924 scan
flops back into plain flops, dropped 2,947 cells and rebuilt the L6 logic from
806 new gates. Copying the new synthesis's L6 cones instead would add about
800 cells, as the synthesis builds the whole rounding and saturation anew at
200 cells a lane, over the limit of about 555. The gate patch reuses the
saturation gates of the base and stays at 0.6%.

The first patch took the new saturation flag as the old one or 32767 rounded
up. It missed -32769, which rounding brings back to -32768 without saturation,
and the sign-off's equiv check reported the four flag registers. The data bits
were right, as -32768 and the saturated value share their code. The fix costs
64 cells.

Against the flat synthesis of the patched RTL, the sign-off's equiv check
leaves 27 registers of lane 3's L1 product ``im_im1`` undecided and fails. The
new synthesis built that multiplier with 30 more cells than the base
synthesis, and the check does not prove the two structures equal. The
configuration therefore takes the base synthesis with the same gate patch
(``build/eco1/synth_patched.v``) as its reference.

The project's equivalence check (``make eco1-equivalence``) gave no answer on
the ECO netlist. It proved the base netlist against the base RTL in 23 s, but
on the ECO netlist it spent its budget of 3,600 s with 670 points open, and
did the same with the hints of the new synthesis. Its diagnosis shows that it
did not pair the L6 result registers of lane 0 with those of the RTL, and no
run of it found a difference at a port. The proof against the patched RTL
therefore rests on the sign-off's rtl check, which proved every L6 register,
together with its equiv check against the patched base synthesis. Two changes
may close it: a job that pairs registers by name, which the ECO keeps, and a
synthesis of the patched RTL that builds its operators as the base synthesis
did, from a record of choices that the base run would have to write.

The base holds no spare cells, although the specification's ECO provisions
place them near each lane's L6 logic. The ECO therefore puts new cells into
the gaps that the removed fillers leave, and changes the base layers as well
as the metal.

Repeat on the second base revision
----------------------------------

All figures of this section belong to the second base revision, whose
synthesis built part of lane 3's saturation in the opposite polarity.

Gate forms in the base
~~~~~~~~~~~~~~~~~~~~~~

In the real part of lane 3, data bits 0, 1, 2, 5 and 6 are OAI21 gates,
D = ~((A1 | A2) & B), with A1 the QN output of the trunc register itself, A2
the complement of the part's in-range signal and B the complement of its high
signal. Bits 3, 4 and 7 to 14 of that part, and every data bit of the seven
other parts, are AO21 gates of the inverted QN output, the in-range signal and
the high signal, as in the first base. Both forms give the register
(t & in range) | high. Repair in the route stage changed three of the OAI21
bits further: bits 1 and 6 reach their registers through a pair of
inverters, and bit 2 is an OA21 gate followed by an inverter. The script of the
first trial accepted only the AO21 form and stopped at bit 0.

Matcher
~~~~~~~

The script now follows the D input of each result register back through
buffers and inverters to the first other gate, and stops if a net on the way
has any other load. An AO21 behind an even number of inverters or an AOI21
behind an odd number is the true form, and an OAI21 behind an even number or
an OA21 behind an odd number is the complemented form. The form is decided per
bit. In the true form one A input must carry the inverted trunc bit, and in
the complemented form one A input must carry the QN output itself. The bits of
one form must share their in-range and high signals, and where a part mixes
the forms, each signal of one form must be the inverse of the same signal of
the other. Each of these stops was seen on an altered copy of the base
synthesis netlist: an AOI21 in place of an OAI21, the true in-range signal on
an OAI21, the wrong trunc bit, a second load on a data gate's output, and
in-range signals of the two forms that are not inverse.

Patch
~~~~~

A complemented bit takes the inverted sum, an XOR of the QN output with the
carry, and the complement of the new high signal, the AND of the base's
complemented high signal with the complement of 32767 rounded up. Each
complemented bit but bit 0 also gets an inverter, so that the carries see the
true truncated bit. The netlist update maps a new gate whose
function is the complement of another onto an inverter of that gate, so one of
the two high signals of lane 3's real part is always an inverter.

The first run with both forms kept the carry chain of the first trial and left
69.4 ps on bit 1 of lane 3's real part (437.8 ps in the base). Its path ran
through the new inverter of bit 0, the four carry groups in series, the
overflow and high gates and two inverters that the update added. The patch was therefore changed for
every part in three ways.

- The carry into bit 1 is a NOR2 of the guard and bit 0 QN outputs, as the
  sticky bit matters only where bit 0 is clear. Bit 0 needs no true form.
- The carries into bits 8, 12 and 15 are taken one gate after the carry into
  bit 4, from three new AND gates of bits 4 to 7, 8 to 11 and 12 to 14.
- The data gates keep the base's in-range signal. Rounding takes a value
  across the range only at 32767, where the high signal decides, and at
  -32769, whose data bits equal those of -32768. The new high signal is an
  AO21 of the sign's QN output, the carry into bit 15 and the base's high
  signal, which leaves no separate overflow gate.

.. list-table::
   :header-rows: 1

   * - patch
     - cells added by the stage
     - worst L6 setup slack, SS (ps)
   * - carries of the first trial, both forms
     - 380
     - +69.4
   * - carry into bit 1 from guard and bit 0, carries into bits 8, 12 and 15 one gate after bit 4
     - 403
     - +226.8
   * - as above, with the base's in-range signal on the data gates and the high signal in one AO21
     - 386
     - +292.2

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
   * - cells added, removed, resized, moved
     - none
     - 386, 3, 0, 0 (0.63%)
   * - standard cells (fillers and taps aside)
     - 55,528
     - 55,911
   * - cell area (um\ :sup:`2`)
     - 7,900.9
     - 7,946.9
   * - router markers, rule check, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS, SS func (ps)
     - +17.0
     - +17.0
   * - hold WNS, SS and FF func (ps)
     - +13.5, +10.2
     - +13.6, +10.2
   * - worst L6 setup slack, SS (ps)
     - +437.8
     - +292.2

The stage took 46 s, of which the detailed route of the changed nets took
3.8 s. The patch has 385 cells, and the stage added 386 (120 XOR2, 49 AND2,
48 AND3, 40 AND4, 8 AND4x2, 32 OR5, 19 NAND2, 16 NOR2, 16 AOI21, 13 INV, 8 each
of OR4 and OA21, 7 AO21 and 2 BUFx2). The update renamed the 12 inverters of the patch
and made the true high signal of lane 3's real part from its complement, as
``eco14129`` to ``eco14141``, and its repair added the buffers
``load_slew14142`` and ``load_slew14143``. It kept the NAND2 gate
``_086644_`` of the base, which already formed lane 3's saturation flag, in
place of the new one. The three removed cells are the OR2x2 gates
``_086641_`` to ``_086643_`` that formed the flag of lanes 0 to 2.

The worst L6 endpoint after the ECO is bit 8 of lane 3's real part, at
+292.2 ps (+440.8 ps in the base). Over the 132 L6 endpoints the ECO costs
76 ps on average. The 120 data endpoints lost at most 149 ps (that same bit),
the four flags at most 237 ps (lane 1, +416.3 ps left), and the eight sign
bits, which had at least 1,018 ps in the base, lost up to 601 ps and keep
+417.6 ps.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench, patched RTL, rounding vectors (simulator, workload and random)
     - pass, 1,641 and 775 checks, 0 errors
   * - testbench, base RTL, rounding vectors (must fail)
     - fails on the weight words alone (the first at cycle 1,502)
   * - sign-off design and bench, patched RTL
     - pass, 14 and 14 items, ``bench_tile_cycles=1024``
   * - stage on the synthesized netlist (must stop)
     - stops at 3.39% (1,405 added, 3,085 removed, 6,924 resized, 683 moved)
   * - sign-off frozen (pins, outline, clock tree)
     - pass, 0 changes each, with 386 cells added, 3 removed and 756 nets rerouted
   * - sign-off equiv, against the patched base synthesis
     - pass, 6 of 6 items (6,940 registers, 813 outputs)
   * - sign-off slack
     - pass, 48 of 48 items, setup +36.2 ps and hold +9.7 ps (base +36.2 and +9.7)
   * - sign-off rtl, ECO layout against the patched RTL
     - pass, 7 of 7 items in 285 s, with every L6 register proved and 902 of
       24,283 points of the unchanged products and accumulators on random cycles
   * - equivalence check, ``final.v`` against the patched RTL
     - not run, as it gave no answer in the first trial

The sign-off run was ``signoff run signoff/minv_eco1.toml --only
frozen,equiv,slack -j 8``, and took 6.1 minutes::

    PASS  equiv        6 of 6 items passed, 72 s
    PASS  frozen       3 of 3 items passed, 130 s
    PASS  slack        48 of 48 items passed, 362 s
    figures: period_ns=1.25 setup_slack_ns=0.036151 hold_slack_ns=0.009734

The testbench rows are from a run after the bench's reset model was changed
to start with the synchroniser's plain stages high. Before that change, both
testbench runs failed in the first cycles of reset: in four-state simulation
the second base's outputs are not driven low before the third edge after the
reset input falls, and the bench expected them low from the first edge.
