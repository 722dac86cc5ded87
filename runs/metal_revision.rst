Metal revision
==============

The metal revision is ECO 3 (SATURATED_EN in IRQ_ENABLE bit 2 and the
saturation term of the core interrupt level, ID revision 0x03) made on the
routed ECO 2 layout as a change in wiring alone. ``make eco3`` runs it on a
copy of that layout. The figures below come from the development run of
``make eco3-netlist eco3 eco3-compare eco3-gds eco3-equivalence eco3-checks
eco3-changes`` at commit 38b23c1, on the ECO 2 layout of the seventh whole
run. The eighth whole run (runs/signoff.rst) rebuilt all of it from an empty
build/ and wrote the same DEF, netlists and reports.

Rewiring
--------

eco/eco3_netlist.py reads the ECO 2 layout's netlist. The spares that ECO 2
left near minv_regs are four AOI21, four OAI21, six NAND2, six NOR2, two
BUFx2 and four SDFHx1. The patch takes eleven gates and one flop, and keeps
the buffers for repair:

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - SATURATED_EN load with the core reset
     - spare_regs_nor2_0, nor2_1, oai21_0, nand2_0 (inverter)
   * - SATURATED term of the interrupt level
     - spare_regs_nor2_2, aoi21_0, nand2_1 (inverter)
   * - IRQ_ENABLE read bit 2
     - spare_regs_nand2_2, nor2_3, nor2_4, nand2_3 (inverter)
   * - SATURATED_EN
     - spare_regs_sdf_1

Two spare flops lie on clknet_leaf_34_clk, the ungated STATUS leaf that
clocks ECO 2's two flops (spare_regs_sdf_1 at 2.8 um from ECO 2's IRQ_ENABLE
flop, spare_regs_sdf_2 at 5.8 um), and two on clknet_leaf_30_clk. The patch
takes spare_regs_sdf_1, as eco/eco3_register_map.txt names it, so its clock
pin keeps its net and the clock tree is unchanged. Its D, SE and SI pins
leave the tie net for the new load logic, the scan enable net of ECO 2's
flops (net1844) and the QN of ECO 2's IRQ_ENABLE flop, and its QN drives the
SI that ECO 2's flop drove before. Chain 13 grows from 459 to 460 cells.
Bit 8 of the response register takes the base's D again, which gives the
revision 0x03, and ECO 2's AND2 that cleared it is left without a load.

The ECO 2 netlist update renamed some of ECO 2's nets (the access decode
became eco_net11152, the inverted IRQ_ENABLE write eco_net11150), so the
patch finds each signal by the cell that drives it and checks the polarity
of the inverted write against its driver. In all, 44 pins change nets, 12
nets are new and one (eco2_response8_d) is left without pins and removed.

Layout
------

The stage first rewires the pins in the routed database, drops the wires of
the 29 nets whose pins changed, and checks that every cell, fill and taps
included, keeps its master, place and orientation. It times the new
endpoints on placement wire estimates before any routing. The router then
reads the rewired DEF in a session of its own, makes each of the other 61,379
nets special with its 1,583,060 wire and via shapes as special wires, and
routes the 29 nets with M5 as the top layer: 0 markers in 19 s. Their wiring
replaces the old in the rewired DEF, and the database, the netlist and the
parasitics are written from that DEF. The rule check of the whole block
finds 0 markers, and both supply nets are connected.

.. list-table:: Slack (ps) at the rewired endpoints, worst over both modes at SS and FF
   :header-rows: 1

   * - endpoint
     - setup before routing
     - hold before routing
     - setup routed
     - hold routed
   * - spare_regs_sdf_1/D
     - 783.1
     - 61.8
     - 781.7
     - 65.1
   * - spare_regs_sdf_1/SI
     - 1119.6
     - 16.9
     - 1118.2
     - 17.1
   * - regs.irq_level/D
     - 684.2
     - 61.8
     - 692.4
     - 66.7
   * - regs.response_data[2]/D
     - 753.1
     - 56.1
     - 741.1
     - 60.7
   * - regs.response_data[8]/D
     - 809.9
     - 39.9
     - 812.8
     - 39.7
   * - regs.start_count[2]/SI
     - 1089.1
     - 24.5
     - 1084.1
     - 26.8

The new scan link into the spare flop (shift mode, FF) keeps 17.1 ps of hold
with no buffer, so no repair was needed and both BUFx2 spares are still
free. The block's worst slack is that of the ECO 2 layout: setup +24.5 ps
and hold +31.3 ps at SS, hold +10.2 ps at FF in the flow's timing (the
sign-off's figures are in runs/signoff.rst).

Instances touched
-----------------

``make eco3-changes`` compares the two DEFs, fill and taps included:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - spares put to use
     - 12 (11 gates, 1 flop)
   * - tie pins freed
     - 27
   * - nets rerouted, added or removed
     - 30

.. list-table:: Rerouted nets with wiring on each layer
   :header-rows: 1

   * - layer
     - before
     - after
   * - M1, V1, M2
     - 18
     - 29
   * - V2, M3
     - 17
     - 29
   * - V3, M4
     - 7
     - 27
   * - V4, M5
     - 1
     - 25
   * - V5 and above
     - 0
     - 0

No rerouted net had wiring above M5 before the change, so holding V5 and
above cost nothing, and the sign-off's frozen check holds V5, M6, V6, M7, V7,
M8, V8, M9, V9 and Pad unchanged. The router takes M4 and M5 for most of the
rerouted nets, where the ECO 2 layout had them on M2 and M3, because the
held wires fill the lower layers around minv_regs. ``make eco3-changes-bad``
shows the table failing on a result with one spare moved by a site and one
filler removed.

Equivalence
-----------

``make eco3-equivalence`` proves the layout's netlist equal to the RTL with
all three patches through the chain of ECO 2: a guide synthesis of the
patched RTL with the base's choices is proved against the RTL (3,493 points),
the rewired netlist against the guide with registers paired by name (17,387
points), and the layout's netlist against the rewired netlist (31,253
points), every point decided. The proofs run on copies of the two netlists
in which spare_regs_sdf_1 takes the name of the register
regs.saturated_enable, as eco/eco3_register_map.txt states. The three spare
flops left have no partner in the golden netlist. ``make eco3-compare``
holds the layout's netlist to the rewired one, instance by instance.
