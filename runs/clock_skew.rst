Clock skew of the closed base
=============================

Between the fourth and the fifth whole sign-off run, the clock skew of clk grew
from 30.5 to 44.5 ps and its port skew from 18.0 to 34.6 ps (Whole sign-off
of the routed block, fifth run). The closed base had added the spare cells,
grouped the scan chains by clock branch, freed the HB cells for hold repair
and clocked each SRAM one tree level above its nearest leaf. That record named
the SRAM move as the likely cause without a trace. This record traces the
registers that set each extreme in the base as signed off and in the fourth
run's layout, built again. Nothing is changed here, and a fix waits for the
next change of the base layout.

How the clocks check measures them
----------------------------------

The clocks check takes the propagated clock arrival at the clock pin of every
register in each mode and corner, and keeps each in the sta.tsv file of its
timing folder. Its figures can be rebuilt from those arrivals, and the rebuilt
figures equal the reported ones in both runs:

- the clock latency is the mean arrival over the registers of clk at SS;
- the clock skew is the spread of the arrivals over the registers of clk
  (latest less earliest), the largest of the three corners (SS in the base,
  FF in the fourth run);
- the port skew is the largest distance of a port register's arrival from the
  mean of all registers of its clock, over the corners. The check holds it
  to 62.5 ps (5% of the period) for clk in func mode.

The check's description does not define the clock skew figure; the
definition above is the one that gives the reported figure in both runs. The
arrivals cover 6,860 clk registers in the base and 6,856 in the fourth run.
The SRAM clock pins are not among them. hclk (84 registers) stays below 2 ps
in both runs.

Runs
----

The base is the seventh whole run (``make signoff SIGNOFF_FLAGS=--release``
at commit c09bfdf), read from its sign-off folder. The fourth run's layout was
built again from a clean checkout of commit 9641073, the commit that records
the fourth run (``make gds`` from an empty build folder). It came out with
the fourth run's cell count and area (55,528 cells, 7,900.9 um\ :sup:`2`) and
placement (50,120 cells placed). The sign-off's clocks check then ran on it
alone (``signoff run signoff/minv.toml --only clocks``).

::

    PASS  clocks       16 of 16 items passed, 4409 s

Its port skew item at FF, from its report.json::

    port_skew/func/FF/clk: 0.017981 ns (at most 0.0625), qr_data[23]$_DFF_P_/CLK at 0.1723, mean 0.1543; 0 of 1591 port registers over

Its figures equal those of the fourth run: clock skew 30.5 ps, latency
256 ps, clock slew 33.3 ps and port skew 18.0 ps, so the rebuilt layout is
taken as the fourth run's. The same item of the base, from the seventh run::

    port_skew/func/SS/clk: 0.034627 ns (at most 0.0625), qr_data[49]$_DFF_P_/CLK at 0.2707, mean 0.236; 0 of 1590 port registers over

Registers at the extremes
-------------------------

.. list-table:: Clock arrival of clk at the registers as the clocks check takes it, func mode (ps)
   :header-rows: 1

   * - run, corner
     - mean
     - earliest register
     - latest register
     - spread
     - port skew
   * - fourth, SS
     - 255.6
     - 245.2, ``g_lane[0].lane_unit.b_re0[12]``
     - 272.3, ``qr_data[23]``
     - 27.1
     - 16.7
   * - fourth, FF
     - 154.3
     - 141.8, ``g_lane[0].lane_unit.b_re0[12]``
     - 172.3, ``qr_data[23]``
     - 30.5
     - 18.0
   * - base, SS
     - 236.0
     - 226.2, ``g_lane[1].lane_unit.scaled_re4[15]``
     - 270.7, ``qr_data[49]``
     - 44.5
     - 34.6
   * - base, FF
     - 141.4
     - 132.2, ``g_lane[3].lane_unit.scale3[15]``
     - 171.4, ``qr_data[49]``
     - 39.3
     - 30.0

In both runs a QR write port register (``qr_data``) is the latest register
and sets both the top of the spread and the port skew. The earliest register
is a lane register behind its lane's clock gate. The latest arrival hardly
moved (272.3 to 270.7 ps at SS). What moved is the rest of the tree, whose
mean fell by 19.6 ps, while the QR branch stayed where it was.

The QR branch
-------------

The late registers are much the same in both runs: the QR write port's input
registers (``qr_data`` and ``qr_address``) and the factor SRAM address and
load registers of the sequencer and the factor buffer. The tree builder puts
them in an ungated branch beside the six factor SRAMs along the north edge
(287 registers in the base, 258 in the fourth run, where 22 ``qr_data``
registers sit in a neighbouring branch). The SRAMs join the tree after it is
built, each through a buffer at its clock pin, 10 to 77 um from the leaf it
is matched to.

The net loads and slews below come from an own timing session on each
layout's final netlist with the sign-off's parasitics and effective
constraints at SS, and the arrivals there are late ones, with the 5% derate.

In the fourth run, four of the six SRAM buffers hung on the net that feeds the
QR branch's leaves (``clkbuf_3_0__f_clk``, 11 loads, 26.3 fF of wire,
64.9 ps slew). That branch was already the latest (263.8 to 272.3 ps in the
check's arrivals), but the branch with the other two SRAM buffers reached
270.9 ps and the pass-through's second stage 267.2 ps, so the QR branch stood
16.7 ps above the mean and 1.4 ps above the next branch.

In the base, each SRAM buffer takes the input of its leaf's parent. All six
factor SRAMs match leaves of one level-3 buffer, so all six buffers now hang
on its net (``clkbuf_3_1_0_clk``), with the branch's two level-4 buffers:

.. list-table:: Level-3 clock nets of the ungated clk tree in the base, SS
   :header-rows: 1

   * - driver
     - loads
     - SRAM buffers among them
     - wire capacitance (fF)
     - output slew (ps)
     - late arrival at the level-4 inputs (ps)
   * - ``clkbuf_3_1_0_clk`` (QR branch)
     - 8
     - 6
     - 45.4
     - 80.1
     - 213.2 to 216.6
   * - ``clkbuf_3_0_0_clk``
     - 6
     - 2
     - 25.1
     - 51.5
     - 186.3 to 191.9
   * - ``clkbuf_3_3_0_clk``
     - 4
     - 2
     - 11.1
     - 29.8
     - 194.9 to 195.0

That net runs to all six SRAM clock pins along the north edge, so it carries
45.4 fF of wire against 11 to 25 fF on its neighbours, and its subtree starts
22 to 27 ps after theirs. Its 287 registers arrive at 264.4 to 270.7 ps,
while every other branch of the base lies between 226.2 and 248.4 ps. The QR
branch alone thus sets both figures.

Cause
-----

The SRAM move is the cause. All six factor SRAMs match leaves below one
level-3 buffer, so with the move all six buffers landed on the net that
drives the QR branch, after the tree builder had balanced that branch for two
loads. In the base the QR branch stands 22.3 ps above every other branch
(270.7 against 248.4 ps); in the fourth run it stood 1.4 ps above the next.
Apart from it, the base's tree is both faster and tighter than the fourth
run's: its other registers lie within 22.2 ps (226.2 to 248.4 ps at SS),
against 27.1 ps for the whole tree of the fourth run.

With the QR branch among its neighbours (at 248.4 ps or less), the base would
show a spread of about 22 ps and a port skew of at most about 12 ps, as no
register would then lie further than that from the mean. That estimate is not
measured: it needs the layout built again with the SRAM buffers moved.

Both figures stay within the check's bounds (port skew 34.6 against 62.5 ps),
and the setup and hold of the QR port registers pass at every corner.

For the next change of the base layout, either of these would remove the
outlier:

- drive the SRAM buffers from a net of their own, through one more buffer at
  the level-3 buffer's output, so that the QR branch keeps the load that the
  tree was balanced for;
- or attach the SRAM buffers before the tree is balanced, so that the tree
  builder sees their load.

What was not checked
--------------------

Only clk in func mode is traced; shift mode gives the same arrivals, and hclk
spreads by less than 2 ps. The fourth run's layout is a rebuild from its commit, and
its clocks check ran with the sign-off version of today; its figures equal the
recorded ones. The net loads, slews and late arrivals come from an own timing
session, not from the check. The SRAM clock arrivals are estimates, as the
macro has a typical Liberty view alone, and the check does not count the SRAM
clock pins among the registers.
