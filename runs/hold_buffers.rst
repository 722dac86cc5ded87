Hold buffers by cause
=====================

On the second base revision hold repair left 4,667 hold buffers in the routed
block, one cell in twelve. ``make hold_report`` (flow/report_hold_buffers.tcl)
follows each hold buffer forward through buffers and inverters to the pins
that it feeds and counts it under the class of those pins: a scan flop's SI
pin (reached only in shift mode), a flop's D pin fed from an input port, or
from logic, an SRAM input, or more than one class (mixed).

Causes
------

Scan links were the largest class, 2,199 buffers. A probe of the placed block
after the clock tree and before repair timed every SI pin in shift mode at FF
and compared the clock branch (the clock gate, or the ungated clock) of each
link's two flops:

.. list-table::
   :header-rows: 1

   * - scan links
     - count
     - hold slack below 0
     - below the 10 ps margin
   * - both flops on one branch
     - 5,708
     - 2
     - 81
   * - flops on two branches
     - 1,200
     - 285
     - 449

Chains were ordered along a Hilbert curve over all flops of a clock, so they
passed between gated and ungated flops hundreds of times. Gated branches reach
their flops up to 40 ps before or after the ungated ones at FF, and each such
link took one or two buffers. The worst path before repair ran from
``operand_rf.g_bank[0].r_store[83]`` (clock at 143.8 ps) to
``sequencer.op_wterm[0]`` (185.2 ps) and missed hold by 19.3 ps.

The SRAM write data came next. The macro's inputs need 50 ps of hold, and its
clock buffer shared the input of the nearest leaf, so the macro was clocked at
the same time as the registers that write it.

The port inputs follow from the specification's port budgets. An input may
change at the mean clock arrival (``-min 0``), and its capture flop, clocked
up to 30 ps after the mean, needs hold time, the 8 ps uncertainty and the flow's
10 ps margin on top. Each port bit then takes one cell at least.

Changes
-------

Three changes were tried, each from the same synthesis, and judged at the
clock tree, global route and the routed block. A: the scan stitching groups
the flops by clock branch and orders the groups along the curve. B: hold
repair alone may use the kit's HB delay cells, which the platform's dont_use
pattern bars. C: each SRAM takes its clock one tree level above its nearest
leaf. All three were kept (D = A + B + C).

Hold cells by class, routed block (``make hold_report``):

.. list-table::
   :header-rows: 1

   * - class
     - second base
     - A
     - A + B
     - A + C
     - A + B + C
   * - scan link (shift)
     - 2,199
     - 503
     - 490
     - 490
     - 503
   * - register data from a port
     - 1,082
     - 886
     - 680
     - 946
     - 697
   * - SRAM write data
     - 695
     - 1,005
     - 999
     - 271
     - 259
   * - mixed
     - 437
     - 268
     - 79
     - 111
     - 111
   * - register data
     - 240
     - 119
     - 112
     - 151
     - 130
   * - SRAM address and control, other
     - 14
     - 31
     - 41
     - 19
     - 17
   * - total
     - 4,667
     - 2,812
     - 2,401
     - 1,988
     - 1,717

Totals at each stage, and the flow's own figures of the routed block:

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - global route
     - routed
     - cells routed
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - second base
     - 2,580
     - 3,998
     - 4,667
     - 55,528
     - +17.0
     - +10.2
   * - A
     - 1,648
     - 2,427
     - 2,812
     - 54,012
     - +28.5
     - +10.7
   * - A + B
     - 1,240
     - 2,043
     - 2,401
     - 53,408
     - +25.8
     - +10.3
   * - A + C
     - 935
     - 1,661
     - 1,988
     - 52,733
     - +29.5
     - +10.1
   * - A + B + C
     - 718
     - 1,395
     - 1,717
     - 52,471
     - +18.5
     - +10.3
   * - A + B + C with the spare cells (base as closed)
     - 721
     - 1,483
     - 1,863
     - 53,028
     - +24.5
     - +10.2

The slack figures are the flow's, on its own extraction, before sign-off.
Every variant routed with no overflow and no DRC marker. The last row is the
layout of the closed base, with the 194 spare cells and 25 ties that the place
stage now adds (``make gds`` at the commit that adds this record). Its 1,863
hold cells are 934 on port registers, 546 on scan links, 174 mixed, 116 on
register data and 89 on SRAM write data, and 1,860 of them are HB delay cells.

What remains
------------

The port class is what the port budgets ask for, about one delay cell a bit.
Of the 503 scan-link buffers left, 473 are on links between two leaves of one
branch and 6 on links within one leaf (count of the routed A + B + C block),
and most of them are added by the repair after detailed routing. Ordering each
chain by leaf after the clock tree is built would remove most of them, but
would move the stitching after the tree, and was not tried.
