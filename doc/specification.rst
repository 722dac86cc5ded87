MINV slot specification
=======================

MINV is the triangular-inverse and MIMO weight slot of one DSP core. For each
subcarrier it reads the 4x4 factors Q and R that the QR slot left in a factor
buffer, forms X = R\ :sup:`-1` by back-substitution one column at a time,
computes W = X Q\ :sup:`H`, and writes W into a weight buffer that the detector
slot reads. A tile is 1 to 64 subcarriers. The block is one flat level named
``minv`` (top module ``minv``) in ASAP7, clocked at 800 MHz at the SS corner
(0.63 V, 100 C), with ten 64x256 single-port SRAMs.

The ports, registers and the outcome of colliding requests are given in the
interface description (doc/interface.rst). This document gives the arithmetic,
the schedule, the clocking and the floorplan.

Number formats
--------------

Every complex number is 32 bits, with the real part in bits 15:0 and the
imaginary part in bits 31:16. Both parts are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - value of one LSB
   * - R diagonal r\ :sub:`ii`
     - unsigned 16 bits, real
     - 1
   * - R off-diagonal r\ :sub:`ij`, i < j
     - signed 16-bit I/Q
     - 1
   * - Q entries
     - signed 16-bit I/Q (Q1.15)
     - 2\ :sup:`-15`
   * - X = R\ :sup:`-1` and W
     - signed 16-bit I/Q
     - 2\ :sup:`-23`
   * - reciprocal d\ :sub:`j` = 1/r\ :sub:`jj`
     - mantissa y (unsigned 16 bits, 1.15) and shift z (4 bits)
     - d = y 2\ :sup:`z-31`

Because X and W carry no exponent, no 16-bit format holds every legal R. The
formats are sized for the well-conditioned region:

- every diagonal entry has a one in bits 15 to 10 (1024 <= r\ :sub:`ii` <= 65535);
- every off-diagonal entry satisfies \|Re r\ :sub:`ij`\| <= r\ :sub:`ii`/2 and
  \|Im r\ :sub:`ij`\| <= r\ :sub:`ii`/2;
- the rows of Q have a norm of at most 1.

Inside the region no result saturates, every x\ :sub:`jj` keeps at least 8
significant bits (its code is at least 128), every element of X is within 16 LSB
of the exact inverse and every element of W within 80 LSB of the exact product
of that inverse with Q\ :sup:`H`. Outside the region each part of a result is
saturated to the range -32768 to 32767. For example R = 32768 I gives
x\ :sub:`jj` = 255 (the mantissa of 1/32768 is limited to 65535) and, with
Q = 32767 I, W\ :sub:`ii` = 254 in the base revision and 255 in the revisions
that round. The chain matrix
with r\ :sub:`jj` = 1024 and r\ :sub:`i,i+1` = 32767 (1 + j) saturates
x\ :sub:`03`.

Reciprocal
----------

The reciprocal unit forms one d\ :sub:`j` a cycle with a seed table and one
Newton step, all in integer arithmetic:

#. r = r\ :sub:`jj`, or 1 where r\ :sub:`jj` is 0. z is the number of leading
   zeros of r in 16 bits, and m = r << z, so bit 15 of m is one.
#. The seed is y0 = SEED[m[14:9]], where
   SEED[k] = min(65535, floor(2\ :sup:`22` / (64 + k + 0.5) + 0.5)) for k = 0..63.
#. p = m y0 (32 bits) and e = (2\ :sup:`32` - p) >> 15.
#. y1 = (y0 e) >> 16, limited to the range 32768 to 65535. The mantissa is y = y1.
#. The diagonal element of X is x\ :sub:`jj` = y >> (8 - z) for z <= 7 and
   32767 for z >= 8, with a zero imaginary part. It is truncated in both
   revisions.

Lane arithmetic
---------------

A lane multiplies two complex operands A and B, where B may be conjugated, and
accumulates the products of one element in full precision:

- product P = A B (or A conj(B)), each part exact in 33 bits;
- accumulator S = sum of the element's products, or minus that sum for an
  element of X, exact in 36 bits;
- scaled value q = S y, exact in 52 bits, where y is the mantissa of d\ :sub:`i`
  for an element x\ :sub:`ij` of X, and 32768 for an element of W;
- shift s = 31 - z\ :sub:`i` for an element of X and 30 for an element of W;
- truncated value t = floor(q / 2\ :sup:`s`) (an arithmetic shift right), with
  the guard bit g = bit s-1 of q and the sticky bit k = OR of bits s-2 to 0;
- result = t saturated to 16 bits, separately for each part. A lane result
  that saturates sets the tile's saturation flag. The reciprocal unit's limit
  of x\ :sub:`jj` at 32767 does not.

The base revision truncates. The ECO 1 revision rounds half to even: the
result is t + 1 before saturation where g = 1 and either k = 1 or bit 0 of t is
one. The saturation flag then follows the rounded value, so -32769 rounded up
to -32768 is not saturated. The guard and sticky bits exist in the base as
registers (see ECO provisions).

An element of X is x\ :sub:`ij` = -d\ :sub:`i` (r\ :sub:`i,i+1` x\ :sub:`i+1,j` +
... + r\ :sub:`ij` x\ :sub:`jj`) for i < j, with A = r\ :sub:`ik` and
B = x\ :sub:`kj`. An element of W is W\ :sub:`ij` = sum over k >= i of
X\ :sub:`ik` conj(Q\ :sub:`jk`), with A = X\ :sub:`ik` and B = Q\ :sub:`jk`
conjugated. Accumulation is exact, so the results do not depend on the order
of the terms or on the number of lanes. The reference model (model/minv_model.py)
is bit-exact with the RTL and has a switch between truncation and
round-half-to-even.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - the crossbar selects A and B into the lane's operand registers
   * - L1, L2
     - complex multiply: four partial products, then the two sums
   * - L3
     - accumulate, negated for X; the reciprocal of the row is read from the register file
   * - L4
     - multiply by the mantissa
   * - L5
     - shift by s, and register the guard and sticky bits
   * - L6
     - truncate and saturate into the result register
   * - L7
     - write into the operand register file or the weight writer

The L6 result is also bypassed to L0, so a term can take an element in the
cycle in which it is written.

Schedule
--------

The sequencer runs a static modulo schedule. A new subcarrier starts every II
cycles, and the schedule table for each lane count gives the operation of every
lane in every phase of II cycles. Each of the 50 products (10 for X, 40 for W)
takes one lane slot. The terms of one element run in one lane in consecutive
cycles, and the last of them is the one that uses the element of the row below.

.. list-table::
   :header-rows: 1

   * - LANES
     - II (cycles per subcarrier)
     - 64-subcarrier tile (cycles)
     - Q words' read (cycles after the launch)
     - weight write (cycles after the launch)
   * - 2
     - 32
     - 2048
     - 4
     - 42
   * - 3
     - 21
     - 1344
     - 10
     - 40
   * - 4
     - 16
     - 1024
     - 15
     - 40
   * - 5
     - 13
     - 832
     - 14
     - 36

A subcarrier is launched at the clk edge that starts the cycle in which its R
word is read. Launches fall on a fixed grid, independent of the commands. With
R the clk edge at which issue_ready rises after a core reset, they fall on the
edges R + II - 1 + II t at every lane count. A command taken at edge n into an
idle sequencer launches its first subcarrier at the first launch edge
e >= n + 2, and subcarrier s at e + II s. cmpl_valid is high in the cycle after
the weight write of the command's last subcarrier, so a one-subcarrier command
taken into an idle sequencer completes between w + 3 and w + II + 2 cycles
after the edge that took it, where w is the weight write's offset in the table.

The schedule is generated by model/schedule.py, which writes
rtl/minv_schedule_pkg.sv and checks every table. Both read the lane stage
table model/stages/release.txt: the factor read's latency, the reciprocal
unit's stages, the lane stage that reads d\ :sub:`i` (L3), the one that writes
the result (L7) and the weight writer's cycle, from which every offset below
follows. Times below count in core
cycles from offset 0, the cycle in which the subcarrier's R word is read from
its factor macro:

.. list-table::
   :header-rows: 1

   * - offset
     - event
   * - 0
     - R word read (macro enabled)
   * - 2
     - R read register valid, R copied into the register file
   * - 2 to 5
     - reciprocal unit takes r\ :sub:`33`, r\ :sub:`22`, r\ :sub:`11`, r\ :sub:`00`
   * - 6 to 9
     - x\ :sub:`33` ... x\ :sub:`00` and d\ :sub:`3` ... d\ :sub:`0` readable in the register file
   * - from the table
     - lane terms, the Q words' read and the weight write

Fixed latencies
---------------

Two latencies are fixed in both revisions, because the compiler schedules
against them:

- An element of X to its use in the next row, counted from the L0 cycle of the
  term that completes the element to the L0 cycle of the term that takes it:
  at most 9 cycles. By the lane pipeline it is 7 where the use follows at once.
- The first factor-buffer read of a subcarrier to the last weight-buffer write
  of that subcarrier: at most 44 cycles.

The schedule check (``make schedule``) measures both, exactly so, for every
element and subcarrier of a tile with overlapping subcarriers, reports
resource conflicts, and fails above 9 or 44 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - clk
     - clk
     - 1.25 ns (800 MHz)
     - everything except the AHB front end
   * - hclk
     - hclk
     - 2.5 ns (400 MHz), asynchronous to clk
     - the AHB bridge and the irq output register
   * - shift
     - clk and hclk
     - 10 ns (100 MHz)
     - scan shift, both clocks driven by the tester

The modes are ``func`` and ``shift``, constrained by constraints/func.sdc and
constraints/shift.sdc. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps.

rst_n resets the core domain and hresetn the fabric domain. Each passes through
a reset synchroniser of four stages in its domain. The first two are cleared
at once by the reset input, so that a pulse of any width is caught, and are
released on the second rising edge. The last two are plain registers, so that
the assertion as well as the release of the synchroniser's output changes only
at a clock edge. Every other register with a reset uses that output
synchronously, because no ASAP7 scan flop has an asynchronous reset, and the
path from it to their inputs is timed like any other. The clock must therefore
run during reset. Datapath registers have no reset. In test mode the raw reset
reaches the registers. What each reset does alone, and at which edges, is
stated in the interface description.

A reset synchroniser whose output changed at the moment its input changed
would reach thousands of register inputs at any phase. Some registers would
then take the reset at one edge and others at the next, and an output register
such as issue_ready or ahb_hreadyout could go metastable while the neighbouring
logic samples it. The two plain stages prevent this. No register outside the
synchronisers may take data from an asynchronously cleared register, and a
check on the synthesised and final netlists enforces this.

The crossings are the two resets, the bridge's request and acknowledge
(four-phase, each through a two-flop synchroniser), the request and response
words that these qualify, the core-reset flag into hclk, and the interrupt
level into hclk.

Clock gating is coarse: each lane, each pass-through stage on its valid, the Q
and R read registers and each register-file bank have a ``minv_clock_gate``.
The STATUS and interrupt registers are on an ungated core clock leaf, because
hardware events set them at any time. Every clock gate's test enable is
scan_en.

Each clock has its own tree of BUFx12f buffers, estimated on M5, with a skew
bound of 30 ps. The SRAMs are taken off the tree while it is built. Each then
gets a buffer at its clock pin, driven from the net one tree level above the
nearest ungated leaf, so the SRAM is clocked about one buffer delay ahead of
the registers that write it. Its inputs need 50 ps of hold, and this lead
spares most of the delay cells that its write data would otherwise take. Hold
is repaired with a margin of 10 ps at both corners and in both modes, and only
this repair may use the kit's HB delay cells.

Scan
----

Every flop except the synchronisers is scanned, in 16 chains
(scan_in[15:0], scan_out[15:0], scan_en, test_mode), stitched by location after
placement. A chain stays within one clock domain. test_mode bypasses the reset
synchronisers and holds the macros' chip enables low. The RTL has the scan
ports, with scan_out driven low, so the netlist and the RTL have the same ports.
In the netlist each chain's end passes an AND gate with scan_en, so scan_out
stays low while scan_en is low, as in the RTL.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - minv
     - top, port registers and wiring
   * - minv_factor_buffer
     - six SRAMs (sets A and B, each Q-low, Q-high, R), QR write port, set-select read mux, read registers
   * - minv_reciprocal
     - leading-zero normalise, seed table, one Newton step, one reciprocal a cycle
   * - minv_operand_rf
     - R, X and reciprocals of the subcarriers in flight, and the crossbar
   * - minv_lane
     - one complex MAC lane (LANES instances)
   * - minv_weight_writer
     - gathers the 16 elements of W and writes 512 bits into one weight set
   * - minv_weight_buffer
     - four SRAMs (sets A and B, each W-low and W-high), detector read port
   * - minv_sequencer
     - command queue, schedule table, tile counters, completion
   * - minv_regs
     - AHB register file in the core clock domain
   * - minv_ahb_bridge
     - AHB-Lite slave on hclk, request and response handshake into the core domain
   * - minv_passthrough
     - two flop stages for the vector slot's load bus
   * - wrappers
     - minv_sram_64x256 (fakeram7_64x256), minv_clock_gate (ICG cell), minv_sync, minv_reset_sync

Floorplan
---------

The layout follows the data from the QR port on the north edge to the
detector port on the south edge in four bands. The factor band holds the six
factor macros, the weight band the four weight macros, and the logic of the
schedule lies between them. The core is sized from the synthesised netlist, so
that the cell area after the scan swap, with the 15,561 um\ :sup:`2` of the ten
macros, fills 46% of it, at a width 1.6 times its height. For LANES = 4 this
gives a core of 279.234 by 174.420 um, 2.16 um inside a die of 283.554 by
178.740 um (runs, Placement at 1.25 ns).

The RTL is frozen, and with it the outline: die 283.554 x 178.740 um, core
279.234 x 174.420 um. The floorplan check holds every layout to these sizes.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, stated with the change, and the changes that the customer has
announced (ECO 1 and ECO 2) are made as ECOs on the routed database.

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - north strip
     - 14.04 or more
     - port registers of the issue, QR and AHB ports, AHB bridge, minv_regs
   * - factor band
     - 46.8
     - Q-low, R and Q-high pairs from west to east, R read register and pass-through stages in the channels
   * - middle band
     - the rest (66.8)
     - reciprocal under the R channel, operand register file and crossbar at the centre, lanes around it, Q operand register under the Q channels, sequencer beside the register file
   * - weight band
     - 46.8
     - W-low and W-high pairs on the south edge, weight writer above them, detector registers at their mouths

.. figure:: images/placement.png

   Placement for LANES = 4. Registers of the lanes are green, of the operand
   register file yellow, of the factor buffer cyan, of the weight buffer
   magenta, of the weight writer red, of the pass-through dark green, of the
   sequencer purple and of the reciprocal blue.

Each word has a facing pair of macros. The set A macro is mirrored (MY), so
that its pins face east, and the set B macro is not turned (R0), so that its
pins face west across a shared channel. The outer factor macros lie flush with
the west and east edges of the core, the weight macros flush with its south
edge, because rows narrower than 14 um beside a macro get no tap. The weight
pairs are centred with a gap of 20 um between them, so that the detector
read multiplexer reaches all four macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - channel between facing macros
     - 16 um
   * - halo kept free of rows around each macro
     - 2 um
   * - gap between the weight pairs
     - 20 um
   * - factor band fit
     - core width at least 6 x 33.25 + 3 x 16 + 4 x 2 = 255.5 um
   * - height fit
     - core height at least 14.04 + 2 x 46.8 + 30 = 137.64 um

Where the width does not hold three factor pairs, the R pair moves into the
middle band under the factor band if the height allows, and the floorplan stops
otherwise. The outline stays at 46% and 1.6:1 in either case.

The channel width was chosen from trial placements and global routes with
channels of 12, 16 and 20 um. At 12 um the weight channels congested at their
mouths. At 16 and 20 um the routes were alike and the hot spots lay at the
edges of the inner weight macros, not in the channels. A channel of 16 um
keeps 12 um between the backs of the factor pairs and a margin of 16 um on
the fit. Halos
of 1, 2 and 3 um routed alike. A halo of 2 um leaves the escapes of the pin
columns (0.048 um pitch on M4) about 40 M5 tracks before the first cell.

Pins lie on the edges of the interface description, on M5 and M7 in the north
and south and on M4 and M6 in the west and east. Along a stretch of edge that a
macro covers, which blocks M1 to M4, pins use M6 alone. Bit i of vec_in_data
and of vec_out_data lie at the same height, bits 0 to 255 across the weight
band and bits 256 to 511 across the factor band, with the valid bits between.
The first stage of each bit is placed at the west end of its band and the
second at the east end, level with its pins, and the repeaters that repair
adds stay in the rows of the band. The wire between the stages therefore
crosses the macros on M6, the only horizontal layer that the macros leave
free up to M7.

The supply grid has followpin rails on M1 and M2, straps on M5 and M6 over the
core and the macros, whose supply pins are M4 stripes, and straps on M8 and M9,
with the block's supply pins on M9. Signals are routed on M2 to M7, as M1 holds
the cell pins and rails, and nothing but the grid lies above M7.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
   * - M1, M2
     - 0.018
     - 0.54 (row rails)
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M8, M9
     - 1.6
     - 21.6

The M8 straps lie between the M6 straps, so that the stacked vias from M5 to
M8 meet no M6 strap of the other net. The vias from M5 to M8 have a cut pitch
of 0.078 um and those from M8 to M9 of 0.114 um.

Tap cells (TAPCELL_ASAP7_75t_R) stand 25 um apart in each row, staggered from
row to row.

After a first global placement the scan flops are stitched by location into
16 chains. The flops of each clock are grouped by the clock gate, or the
ungated clock, that drives them. The groups follow each other in the order of
their centres along a Hilbert curve over the die, the flops of a group follow
that curve, and the sequence is cut into pieces of equal length, one chain a
piece. No chain mixes clk and hclk. A scan link between two gated branches sees
their skew in shift mode, so the grouping keeps such links to a few at the
groups' ends. For LANES = 4 the hclk domain has one chain of 74 cells and the
core domain 15 chains of 456 or 457.

ECO provisions
--------------

ECO 1 puts round-half-to-even on each lane's scale output in L6, which is on the
recursion loop, without a new stage. The base therefore keeps, at L5, a guard
and a sticky register for each of the I and Q outputs of every lane (4 x LANES
flops). They have no load in the base, and synthesis keeps them because the
ECO patch must use exactly them; without them the ECO would rebuild the low
product bits in L4 and L5 at several hundred cells. They are scanned.

L6 holds only truncation and saturation, and every L6 result register keeps a
setup slack reserve at the slow corner. The reserve is the delay of the ECO's
L6 logic (incrementer with carry-in, sum and re-saturation) synthesised alone at
SS with 5% OCV, plus 5%, and is at least 350 ps.

ECO 2 adds a sticky ill-conditioned bit in STATUS bit 5 (set when bits 15 to 10
of a diagonal entry at the reciprocal unit's input are all zero, cleared by
writing one to it), its enable in IRQ_ENABLE bit 1, and an OR into the core
interrupt level. Both bits read as zero in the base. Both new flops sit on the
ungated STATUS leaf of minv_regs and join an existing core scan chain.

Spare cells are added after scan stitching, before detailed placement and
repair, in five groups. One group lies around the L6 result registers of each
lane (result6 and saturated6), and one around the STATUS and IRQ_ENABLE
registers of minv_regs. A group is spread over a disc around the median place
of its registers, and every spare must lie within 10 um of that place after
detailed placement. The set holds 194 spares and their 25 tie cells, under 0.5%
of the block's cells.

.. list-table::
   :header-rows: 1

   * - cell
     - each lane group
     - minv_regs group
   * - INVx1
     - 6
     - 4
   * - NAND2x1
     - 6
     - 6
   * - NOR2x1
     - 4
     - 6
   * - AOI21x1
     - 4
     - 4
   * - OAI21x1
     - 4
     - 4
   * - XOR2x1
     - 8
     - 0
   * - AND2x2
     - 4
     - 2
   * - OR2x2
     - 2
     - 2
   * - BUFx2
     - 2
     - 2
   * - SDFHx1 (LVT)
     - 0
     - 4
   * - total
     - 40
     - 34

The gates are RVT, like most of the logic. The lane mix follows the gates of
the ECO 1 patch (XOR2 sums, AND2 carries, NAND2, NOR2, AOI21 and inverters).
That patch, at about 96 cells a lane, takes the spares of its lane where their
kind serves and adds the rest as new cells. The ECO stage wires those spares
and holds them through the layout's netlist update, frees one that the update
would rewire, and ties the spares left unused low again. On the closed base
ECO 1 put 112 spares to use and ECO 2 eight (runs, ECO revision on the
closed base). The minv_regs mix holds the 30 or so gates of ECO 2 (the zero
detect, set and clear, the read bits and the OR into the interrupt level) and
its two flops, with two flops to spare. XNOR2 is left out, as neither ECO uses
it. Note that no group lies at the reciprocal unit, whose input the zero detect
of ECO 2 reads.

Every spare input is tied low by a TIELOx1 cell of its group, one for each 16
inputs, and no spare output drives anything. The gates, the tie cells and the
tie nets are set dont_touch, so that buffering and repair leave them alone.
The spare flops are not, because the clock tree builder must reconnect their
clock pins. Their clock pins are on the ungated clock of the STATUS registers,
so they get a leaf of the tree like any register and take no new clock wiring
in ECO 2. They are in no scan chain.

In both ECOs the macro placement, the pins and the clock tree are frozen, and
at most 1% of the instances are added or moved.

ECO 3 adds SATURATED_EN in IRQ_ENABLE bit 2 and an OR of STATUS.SATURATED and
SATURATED_EN into the core interrupt level, and sets the revision to 0x03
(interface description, section "Metal revision"). It is a metal-only change
on the ECO 2 layout. No cell is added, removed, resized or moved, fill and
ties included, and the masks from V5 upwards are held. The logic therefore
comes from the minv_regs spares that ECO 2 left, in NAND2, NOR2, AOI21 and
OAI21 alone, and the two BUFx2 spares are kept for repair.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - logic
   * - SATURATED_EN load
     - NOR2, NOR2, OAI21, NAND2
     - D = rst_n and ((write and data[2]) or (not write and SATURATED_EN)), with the write and its inverse taken from ECO 2's IRQ_ENABLE write decode
   * - interrupt term
     - NOR2, AOI21, NAND2
     - irq_level D = ECO 2's D or (rst_n and SATURATED and SATURATED_EN)
   * - IRQ_ENABLE read bit 2
     - NAND2, NOR2, NOR2, NAND2
     - response bit 2 D = the base's D or (perform and IRQ_ENABLE selected and SATURATED_EN)
   * - ID revision 0x03
     - none
     - response bit 8 takes the base's D again, past ECO 2's clearing gate, which is left without a load

A NAND2 with both inputs on one net serves as an inverter, since no inverter
spare is left. The flops and nets are taken from the layout's netlist, whose
names the netlist update of ECO 2 changed in places, so the patch finds each
signal by the cell that drives it. SATURATED_EN is the spare SDFHx1 on the
ungated STATUS leaf (clknet_leaf_34_clk in the ECO 2 layout) nearest to ECO
2's two flops, which keeps its instance name. Its D, SE and SI pins leave the
tie net, it takes scan_en from the net of ECO 2's flops, and it joins chain
13 after ECO 2's IRQ_ENABLE flop, which lengthens the chain from 459 to 460
cells. The equivalence proof pairs it with the RTL register by a stated map.

The layout stage of ECO 3 rewires the spare pins and tie nets in the routed
database, with no netlist update, repair or filler removal, and stops on any
cell that is added, removed, resized or moved. The nets whose pins changed
lose their wires and are routed again in a session of their own from the
DEF, where every other net is held as special wires of its own shapes and
the routing ends at M5. Their wiring is then put into the rewired DEF in
place of the old, so that every other wire stays exactly as it was.

1 GHz speed grade
-----------------

The 1 GHz speed grade (sign-off level ``minv_1ghz``) is the metal revision's
function at 1.0 GHz at the SS corner (0.63 V, 100 C), in the released outline
(die 283.554 x 178.740 um) and with the released pins, so that it takes the
800 MHz block's place in the SoC floorplan. It is a new implementation of the
metal revision's RTL (rtl/ with the three ECO patches), synthesised, placed,
clocked and routed anew; ``make grade-rtl`` copies that RTL into
build/grade/rtl and generates its schedule package from the grade's stage
table, so rtl/ and the released revisions stay as released.

.. list-table:: Clocks and port budgets
   :header-rows: 1

   * - item
     - released revisions
     - 1 GHz grade
   * - clk period, setup and hold uncertainty
     - 1.25 ns, 37.5 ps, 8 ps
     - 1.0 ns, 30 ps, 8 ps
   * - hclk period, setup and hold uncertainty
     - 2.5 ns, 75 ps, 8 ps
     - unchanged
   * - scan shift, both clocks
     - 10 ns, 300 ps
     - unchanged
   * - issue inputs; issue_ready and completion outputs
     - 690 ps; 560 ps
     - 552 ps; 448 ps
   * - QR write inputs, detector address inputs
     - 500 ps
     - 400 ps
   * - detector data outputs
     - 560 ps
     - 448 ps
   * - pass-through, scan, test and reset ports
     - 625 ps
     - 500 ps
   * - AHB-Lite ports and irq, on hclk
     - 1.25 ns
     - unchanged
   * - SRAM power at full activity, for the IR drop
     - 4 mW
     - 5 mW

The core ports keep the release's share of the period, as the neighbouring
slots move to the same grade. constraints/func_1ghz.sdc states these budgets;
shift mode keeps constraints/shift.sdc.

The grade keeps every pipeline stage of the metal revision. Synthesised at
1.0 ns, the lane multiply, the L4 scale multiply and the reciprocal unit meet
the clock with the released stages, so the grade's stage table
(model/stages/minv_1ghz.txt) holds the released values, and its schedule
package is the released one:

.. list-table:: The grade's stage table
   :header-rows: 1

   * - stage
     - cycles
     - meaning
   * - factor_read
     - 2
     - R word read at offset 0, copied into the register file at 2; Q words read 2 cycles before their first W term
   * - reciprocal
     - 3
     - registers from the diagonal entry to d\ :sub:`j`; the register file takes it one cycle later
   * - lane_recip
     - 3
     - the lane reads d\ :sub:`i` at L3
   * - lane_write
     - 7
     - the lane writes its result at L7; the L6 result is bypassed to L0 in that cycle
   * - weight_write
     - 1
     - the weight write follows the last gathered result by one cycle

Both fixed latencies are therefore those of the released revisions: an
element of X reaches its use in the next row in 7 cycles (at most 9), and a
subcarrier's weight write follows its first factor read by 40 cycles (at most
44). A stage in the lane or the crossbar would add one cycle to the first and
four to the second; the schedule check on a candidate table with one more lane
stage gives 8 and 43 cycles and needs a third register-file bank
(``make schedule_candidate``).

Completion. The grade's schedule package is the released one, so at
LANES = 4 launches fall on the edges R + 15 + 16 t, a subcarrier's Q words are
read 15 cycles and its weights written 40 cycles after its launch, and
cmpl_valid is high in the cycle that starts 41 cycles after the launch of a
command's last subcarrier (section "Schedule"). A one-subcarrier command thus
completes 43 to 58 cycles after the edge that took it, and back-to-back
64-subcarrier tiles complete every 1,024 cycles. These cycles equal the metal
revision's, and at 1.0 ns they are 20% shorter in time.

What differs from the metal revision:

- Nothing at the registers and ports: the register map, ID (revision 0x03),
  the detector read timing, the pass-through's two stages, issue_ready, the
  conflict rules and the resets are those of the metal revision.
- The clocks and budgets above, and the completion time (not its cycle).
- The layout: synthesised at 1.0 ns, the released outline taken as given
  rather than sized from the netlist (46.50% utilisation at the floorplan), the
  macros, pins and spare plan of the base, and each SRAM hung two tree levels
  above its nearest leaf through a feed buffer on that level's net, so that the
  register branch beside the factor SRAMs keeps the load that the tree was
  balanced for.

Compact derivative
------------------

The compact derivative (sign-off level ``minv_compact``) is the metal
revision's function at 800 MHz at the SS corner (0.63 V, 100 C) in a die of at
most 38,000 um\ :sup:`2`, a quarter less than the release's 50,682
um\ :sup:`2`, for a cost-down SoC. It is a new implementation of the metal
revision's RTL, which stays unchanged. ``make compact-rtl`` copies that RTL into
build/compact/rtl, and the derivative is synthesised, placed, clocked and
routed anew from the copy, as the 1 GHz grade is. Its ID revision is 0x03, and
its stage table, schedule package, latencies (7 and 40 cycles) and
64-subcarrier tile (1,024 cycles) are the metal revision's.

The derivative must meet every target of the 800 MHz release:

- the clocks, uncertainties and port budgets of section "Clocks, resets and
  modes" and of the interface description;
- at most 28% of the cells in SLVT;
- a static IR drop of at most 3% on each rail, with each SRAM at 4 mW;
- latencies of at most 9 and 44 cycles, and a 64-subcarrier tile in at most
  1,344 cycles.

It keeps the spare plan of the base (section "ECO provisions"), with the 194
spares in the groups around the L6 registers of each lane and around
minv_regs, so that a later change can still be made in metal alone. No L6
reserve is kept, because the rounding of ECO 1 is already in its RTL.

The release sized its core from the netlist at 46% utilisation. The
derivative's core is set by the die budget instead, and the utilisation
follows from the netlist. The core is the largest with an aspect of 1.6, on
whole sites (0.054 um) and rows (0.27 um), whose die with the released margin
of 2.16 um stays within 38,000 um\ :sup:`2`. This gives a core of 240.624 by
150.390 um (aspect 1.600) in a die of 244.944 by 154.710 um, or 37,895.3
um\ :sup:`2`. The floorplan stops if the utilisation exceeds 66%.

.. list-table:: Area budget
   :header-rows: 1

   * - quantity
     - release
     - compact derivative
   * - die
     - 283.554 x 178.740 um, 50,682 um\ :sup:`2`
     - 244.944 x 154.710 um, 37,895 um\ :sup:`2`
   * - core
     - 279.234 x 174.420 um, about 48,704 um\ :sup:`2`
     - 240.624 x 150.390 um, about 36,188 um\ :sup:`2`
   * - ten macros of 33.25 x 46.8 um, alone and with 2 um halos
     - 15,561 and 18,923 um\ :sup:`2`
     - 15,561 and 18,923 um\ :sup:`2`
   * - netlist at 1.25 ns
     - 43,968 cells, 6,347.3 um\ :sup:`2`
     - 44,557 cells, 6,409.1 um\ :sup:`2` (trial)
   * - increase by the scan swap
     - about 505 um\ :sup:`2`
     - about 506 um\ :sup:`2`
   * - utilisation at the floorplan (cells, scan increase and macros over the core)
     - 46.02%
     - 62.11%
   * - core outside the halos
     - about 29,780 um\ :sup:`2`
     - 17,569 um\ :sup:`2` (halos clipped at the core's edge)
   * - cell density outside the halos at placement
     - about 25%
     - about 42% (about 7,440 um\ :sup:`2` of cells)

The trial netlist is the metal revision's RTL synthesised at 1.25 ns with
LANES = 4, with 6,943 flops and 10 clock gates. The released layout had
7,909 um\ :sup:`2` of cells (53,028 cells) when routed, which would fill about
46% of the derivative's room outside the halos.

The released bands do not fit. Three facing factor pairs with 16 um channels
need a core 255.5 um wide (section "Floorplan"), and the derivative's core is
240.6 um wide. A wider outline would hold them but break the 1.6:1 rectangle,
so the outline is kept and the macros are arranged anew. Two arrangements fit,
and the floorplan checks the fit conditions of each before it places the
macros.

Narrow bands. The bands of the release are kept, with narrower factor
channels. Three facing factor pairs need 6 x 33.25 + 3 c + 4 x 2 um, where c
is the channel and the last term holds the halos between the pairs, so at
240.624 um the channels can be at most 11.04 um. With channels of 11.0 um the
gaps between the pairs are 4.06 um, which the halos fill. The weight band
keeps two pairs with 16 um channels and a gap of 20 um, which leaves margins
of 27.81 um, against the 16 um that a tapped row beside a halo needs. Under
the released north strip of 14.04 um the middle band is 42.75 um high, or
56.79 um with the factor band on the north edge, against at least 30 um. The
logic lies as in the release, and where the factor band is on the north edge,
the contents of the north strip move into the middle band. The pass-through
crosses the factor and weight bands on M6 as in the release, and the factor
read leaves each 11 um channel downwards on the vertical layers.

Columns. The three factor pairs are stacked in a column near the west edge,
Q-low at the top, and the two weight pairs in a column near the east edge,
standing on the south edge. With 16 um channels and 4 um between stacked
pairs, the factor column is 82.5 um wide and 3 x 46.8 + 2 x 4 = 148.4 um high,
so it spans the core's 150.39 um height. Rows narrower than 14 um beside a
macro get no tap, so each column lies 17 um off its edge, which leaves 15 um
of rows outside its halo. The factor column is placed at x 19.16 um and the
weight column, 97.6 um high, at x 143.28 um. The fit conditions are a core
height of at least 148.4 um, strips of at least 14 um beside the columns and
at least 14 um of rows between them. The strips hold the pass-through's two
stages for all 513 bits, stage one in the west strip and stage two in the
east strip. The rest of the logic lies between the columns, in 37.62 um over
the full height, and above the weight column, in about 50 um. The pins of the
QR write port gather on the north edge over the factor column's channel, and
the detector pins on the south edge over the weight column's channel.

Every bus that crosses the logic is budgeted per layer against the tracks
that the straps leave, not only the wires over the macros. The macros block
M1 to M4, so M6 is the only horizontal layer over a macro. Over the core's
height of 150.39 um there are about 3,130 M4 tracks, as M4 has no straps, and
about 2,000 M6 tracks between the M6 straps. A channel mouth of 11 um holds
about 300 M3, 230 M5 and 170 M7 tracks, and one of 16 um about 440, 330 and
250, less the few that the M5 straps take.

.. list-table:: Tracks of the buses that cross the logic
   :header-rows: 1

   * - arrangement
     - bus
     - bits
     - where it crosses
     - layers
     - tracks left by the straps
     - share
   * - narrow bands
     - pass-through
     - 513
     - over the factor band and the weight band, about 257 and 256 bits
     - M6
     - about 620 over each band
     - about 41%
   * - narrow bands
     - factor read (Q bus and R word)
     - 768
     - down out of the three factor channels, 256 bits each, to the Q operand register and the register file
     - M3, M5, M7
     - about 300, 230 and 170 in each 11 um mouth
     - about 37%
   * - narrow bands
     - weight write
     - 512
     - down into the two weight channels, 256 bits each
     - M3, M5, M7
     - about 440, 330 and 250 in each 16 um mouth
     - about 25%
   * - narrow bands
     - detector read
     - 266 (256 data, address and strobes)
     - from the weight channels to the south pins
     - M3, M5, M7
     - about 440, 330 and 250 in one 16 um mouth
     - about 26%
   * - columns
     - pass-through and factor read, Q bus included
     - 1,281
     - over the factor column's east macros
     - M6
     - about 2,000
     - 64%
   * - columns
     - pass-through and factor read, Q bus included
     - 1,281
     - at the west edge of the register file
     - M4, M6
     - about 3,130 and 2,000
     - 25%
   * - columns
     - weight write
     - 512
     - into the weight channel at its north mouth
     - M3, M5, M7
     - about 440, 330 and 250
     - about 50%
   * - columns
     - weight write, where it does not enter at the mouth
     - up to 512
     - over the west weight macros, beside about 333 pass-through bits
     - M6
     - about 1,300 over the column's 97.6 um
     - about 65% with every bit there
   * - columns
     - detector read
     - 266 (256 data, address and strobes)
     - from the weight channel to the south pins under it
     - M3, M5, M7
     - about 440, 330 and 250
     - about 26%

In the columns every bit of the pass-through and of the factor read crosses
the factor column on M6, where it meets no cell pin. The derivative's global
route therefore keeps 95% of the M6 tracks, where the flow keeps 85%.

The derivative takes the columns. Both band trials overflowed over about 40%
of the die, hottest at the mouth of the middle 11 um factor channel, above
which the register file lies, while the columns routed with no overflow and
met setup by 60.8 ps at placement. The trials, their congestion maps and the
figures of the choice are recorded in the runs (Compact derivative floorplan).
The outline, the macro places and the channels of the columns are frozen in
the derivative's settings, and its floorplan check holds the layout to them.

Each port keeps its released edge and layer pair. The issue, QR write and
AHB-Lite ports lie on the north edge and the detector port on the south edge,
on M5 and M7, and the pass-through runs from the west edge to the east edge on
M4 and M6. Along a stretch of edge that a macro covers, pins use M6 alone, and
bit i of vec_in_data and of vec_out_data lie at the same height. The order
and positions along each edge are the derivative's, derived from its macro
places, so the released pin-order view does not hold for it. Its pins go to
the neighbouring slots in a pin-order view of its own, generated from its
final layout like the released one. Its floorplan check must find every pin
on its released edge and layer pair and none inside a macro blockage.

The clock tree is built as the 1 GHz grade's. Each SRAM clock pin hangs two
tree levels above its nearest leaf, behind a feed buffer on that level's net,
so that the QR write port registers beside the factor SRAMs are not delayed.
The supply grid keeps the released layers, widths and pitches on M1, M2, M5,
M6, M8 and M9 over the smaller core, and the taps stand 25 um apart in each
row as in the release.
