MINV slot interface
===================

You drive MINV from the DSP's decode stage over the issue port, or from the
fabric over AHB-Lite. A command names a factor set, a weight set, a subcarrier
count and a tag. MINV reads the factor set, writes the weight set, and reports
completion on the completion port (issued commands) and in IRQ_STATUS (every
command). Every input is registered at the port before it fans out, and every
output comes from a register.

Ports
-----

All times are relative to the rising edge of the port's clock. Port delays are
budgets outside the block, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - delay
     - meaning
   * - clk
     - in
     - 1
     -
     - N
     -
     - core clock, 800 MHz
   * - hclk
     - in
     - 1
     -
     - N
     -
     - fabric clock, 400 MHz, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - N
     -
     - core reset, active low
   * - hresetn
     - in
     - 1
     - async
     - N
     -
     - fabric reset, active low
   * - issue_valid
     - in
     - 1
     - clk
     - N
     - 690 ps
     - command request
   * - issue_factor_bank
     - in
     - 1
     - clk
     - N
     - 690 ps
     - factor set to read (0 A, 1 B)
   * - issue_weight_bank
     - in
     - 1
     - clk
     - N
     - 690 ps
     - weight set to write (0 A, 1 B)
   * - issue_count
     - in
     - 6
     - clk
     - N
     - 690 ps
     - subcarriers minus one
   * - issue_tag
     - in
     - 4
     - clk
     - N
     - 690 ps
     - returned on cmpl_tag
   * - issue_ready
     - out
     - 1
     - clk
     - N
     - 560 ps
     - a command is taken where issue_valid and issue_ready are both high at an edge
   * - cmpl_valid
     - out
     - 1
     - clk
     - N
     - 560 ps
     - one-cycle pulse when an issued command's last weight write is done
   * - cmpl_tag
     - out
     - 4
     - clk
     - N
     - 560 ps
     - the command's tag
   * - cmpl_status
     - out
     - 2
     - clk
     - N
     - 560 ps
     - bit 0: a result saturated in the tile; bit 1: a factor read met a QR write
   * - qr_wr_en
     - in
     - 1
     - clk
     - N
     - 500 ps
     - QR write strobe
   * - qr_wr_bank
     - in
     - 1
     - clk
     - N
     - 500 ps
     - factor set
   * - qr_wr_addr
     - in
     - 8
     - clk
     - N
     - 500 ps
     - subcarrier in bits 7:2, word in bits 1:0 (0 Q-low, 1 Q-high, 2 R, 3 ignored)
   * - qr_wr_data
     - in
     - 256
     - clk
     - N
     - 500 ps
     - word data
   * - det_rd_en
     - in
     - 1
     - clk
     - S
     - 500 ps
     - detector read strobe
   * - det_rd_bank
     - in
     - 1
     - clk
     - S
     - 500 ps
     - weight set
   * - det_rd_addr
     - in
     - 7
     - clk
     - S
     - 500 ps
     - subcarrier in bits 6:1, half in bit 0 (0 W-low, 1 W-high)
   * - det_rd_valid
     - out
     - 1
     - clk
     - S
     - 560 ps
     - read data valid
   * - det_rd_data
     - out
     - 256
     - clk
     - S
     - 560 ps
     - read data
   * - vec_in_valid, vec_in_data
     - in
     - 1, 512
     - clk
     - W
     - 625 ps
     - vector slot load bus from the west neighbour
   * - vec_out_valid, vec_out_data
     - out
     - 1, 512
     - clk
     - E
     - 625 ps
     - the same bus, two cycles later, to the east neighbour
   * - ahb_hsel, ahb_haddr[7:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - N
     - 1.25 ns
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - hclk
     - N
     - 1.25 ns
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - N
     - 1.25 ns
     - level interrupt
   * - test_mode, scan_en, scan_in[15:0]
     - in
     -
     - shift
     - N
     - 3 ns in shift
     - scan control and chain inputs, held low in functional use
   * - scan_out[15:0]
     - out
     - 16
     - shift
     - N
     - 3 ns in shift
     - chain outputs

cmpl_tag and cmpl_status are held until the next pulse, and cleared to 0 by a
core reset.

Data layout
-----------

A complex entry is 32 bits with the real part in the low half. The factor words
and the weight halves hold their entries from bit 0 upwards:

.. list-table::
   :header-rows: 1

   * - word
     - entries (bits 31:0 first)
   * - Q-low (word 0)
     - Q00, Q01, Q02, Q03, Q10, Q11, Q12, Q13
   * - Q-high (word 1)
     - Q20, Q21, Q22, Q23, Q30, Q31, Q32, Q33
   * - R (word 2)
     - r00, r11, r22, r33 (16 bits each, bits 63:0), then r01, r02, r03, r12, r13, r23 (32 bits each)
   * - W-low (half 0)
     - W00, W01, W02, W03, W10, W11, W12, W13
   * - W-high (half 1)
     - W20, W21, W22, W23, W30, W31, W32, W33

Issue and completion
--------------------

A command is taken at a rising edge of clk where issue_valid and issue_ready
are both high. The sequencer holds one running and two waiting commands. The
running command frees its entry at the launch of its last subcarrier.
issue_ready is a register, so a command can be taken at the edge after the
last one at which ready was computed. It is therefore high exactly while at
least two of the three command entries are free, counting a command taken at
the previous edge and an AHB start performed in the previous cycle, and the
core is out of reset. You may hold issue_valid high for any number of cycles; every
edge with both signals high takes one command.

Commands run in the order in which they were taken. Subcarriers 0 to
issue_count of the factor set are processed in order, one every II cycles, and
the next command's first subcarrier follows the last one of the previous
command without a gap, so back-to-back 64-subcarrier tiles complete every
64 II cycles (1,344 with three lanes). cmpl_valid is high for one cycle, the
cycle after the command's last weight write, with cmpl_tag and cmpl_status.
Every command taken at the issue port gets exactly one cmpl_valid.

Subcarriers launch on a fixed grid of clk edges. With R the edge at which
issue_ready rises after a core reset, launches fall on the edges
R + II - 1 + II t (R + 15 + 16 t at LANES = 4). A command taken at edge n into
an idle sequencer launches its first subcarrier at the first launch edge at or
after n + 2. A subcarrier's R word is read in the cycle that starts at its
launch edge. Its Q words are read, and its weights written, a fixed number of
cycles after the launch, which the specification gives for each lane count
(section "Schedule"), 15 and 40 cycles at LANES = 4. A one-subcarrier command
taken into an idle sequencer at LANES = 4 therefore completes 43 to 58 cycles
after the edge that took it.

Factor and weight buffers
-------------------------

A QR write sampled at an edge is written into its macro in the following
cycle, and a read in any later cycle returns the new word. Words with word field 3 are ignored. The factor set being read by a
running command may be written by the QR slot, but ping-pong use of the two
sets is the software's contract. Where a QR write and a factor read meet on
one macro in one cycle, the write is performed, the read returns unspecified
data, and STATUS.FACTOR_CONFLICT and the command's cmpl_status bit 1 are set.
The schedule does not stall.

A detector read sampled at edge n has det_rd_valid high and det_rd_data valid
in the cycle that starts at edge n+2, so the detector samples the data at edge
n+3. The macro is read in the cycle that starts at edge n, and that is the
cycle in which a weight write can meet the read. det_rd_data holds its value
until the next read, and may also change at the edge at which the core domain
enters reset. Where a weight write and a detector read meet on one macro in one
cycle, the write is performed, the detector gets unspecified data with
det_rd_valid high, and STATUS.WEIGHT_CONFLICT is set. A weight write of a
subcarrier takes one cycle, on both macros of the set.

Pass-through
------------

vec_out_valid and vec_out_data follow vec_in_valid and vec_in_data two cycles
later. The data registers load only with a valid beat, so vec_out_data holds
the last valid beat's data while vec_out_valid is low.

AHB-Lite registers
------------------

The bridge is an AHB-Lite slave with word registers at byte addresses 0x00 to
0x10. A transfer is taken in the address phase where ahb_hsel, ahb_htrans[1]
and ahb_hready are high. The data phase has 10 or 11 wait states (ahb_hreadyout
low), by the phase of the clocks, while the request crosses into the core
domain and back. The core performs an access at one clk edge within its data
phase. Which of those edges it is depends on the phase of the clocks and is not
specified. A transfer whose ahb_hsize is not 2 (a word) gets an ERROR response
and has no effect. An address from 0x14 to 0xFC reads as zero and ignores
writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - meaning
   * - 0x00
     - CTRL
     - 0 START, 1 FACTOR_BANK, 2 WEIGHT_BANK, 13:8 COUNT, 19:16 TAG
     - write; read gives bits 19:1 as last written and START as 0; bits 31:20 read 0
     - a write with START = 1 queues a command with these fields
   * - 0x04
     - STATUS
     - 0 BUSY, 1 FACTOR_CONFLICT, 2 WEIGHT_CONFLICT, 3 START_OVERRUN, 4 SATURATED, 5 reserved
     - BUSY read only; bits 1 to 4 sticky, write one to clear; bits 31:5 read 0
     - BUSY: a command is running or waiting, until the last weight write of the last command is done
   * - 0x08
     - IRQ_STATUS
     - 0 TILE_DONE
     - sticky, write one to clear; bits 31:1 read 0
     - set when any command completes, at the clk edge that ends the cycle in which its cmpl_valid is high, or would be high for an AHB-started command
   * - 0x0C
     - IRQ_ENABLE
     - 0 TILE_DONE_EN, 1 reserved
     - read and write; bits 31:1 read 0
     - irq is IRQ_STATUS.TILE_DONE and TILE_DONE_EN
   * - 0x10
     - ID
     - 31:16 0x4D49, 15:8 revision (0x01), 7:0 LANES
     - read only
     - identifies the block

A command started over AHB runs like an issued one but produces no cmpl_valid.
An AHB start takes only a command entry that issue_ready has not promised, that
is, it is queued only where, after the command in the issue port register and
one more command for a high issue_ready, an entry is still free. An AHB start
that finds no such entry is dropped and sets STATUS.START_OVERRUN. The running
command holds one of the three entries, so with no traffic on the issue port an
AHB start is accepted on an idle block and until all three entries are taken,
and firmware that uses only the registers can run tiles back to back. Where an
issued command and an AHB start reach the queue in the same cycle, the issued
one is queued first. Where a hardware event and a write of one to clear meet
on a sticky bit in one cycle, the bit is set.

irq is registered on hclk from the core interrupt level through a two-flop
synchroniser. The core interrupt level is itself a register, clocked at the
clk edge after a change of its terms, so irq follows IRQ_STATUS and IRQ_ENABLE
after one clk cycle and two to three hclk cycles.

ECO revision
~~~~~~~~~~~~

The ECO revision reads 0x02 in the revision field of ID, where the base
revision reads 0x01, so that firmware can tell the two apart. It rounds the
lane results half to even (specification, section "Lane arithmetic") and adds
an ill-conditioned flag with its interrupt enable. The register table above
holds for the ECO revision apart from these bits:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - meaning
   * - 0x04
     - STATUS
     - 5 ILL_CONDITIONED
     - sticky, write one to clear; bits 31:6 read 0
     - a diagonal entry of R with bits 15:10 all zero has entered the reciprocal unit
   * - 0x0C
     - IRQ_ENABLE
     - 1 ILL_CONDITIONED_EN
     - read and write; bits 31:2 read 0
     - irq also follows STATUS.ILL_CONDITIONED
   * - 0x10
     - ID
     - 15:8 revision (0x02)
     - read only
     - identifies the ECO revision

Each diagonal entry (r00, r11, r22 or r33) that enters the reciprocal unit with
a value below 1024, zero included, sets ILL_CONDITIONED. The unit takes all
four diagonal entries of every subcarrier that a command processes, for issued
and AHB-started commands alike and for tiles of any length, short tiles
included. Subcarriers above the command's count are not read and cannot set
the bit. Where a factor read meets a QR write, the entries of that subcarrier
are unspecified, and so is whether they set the bit.

The bit is set before the command that read the entry completes. A read of
STATUS that starts after that command's cmpl_valid pulse, or after its
completion has set IRQ_STATUS.TILE_DONE, therefore returns it as one, and a
read while the command runs may return either value.

A write of one to STATUS bit 5 clears ILL_CONDITIONED, and a write of zero
leaves it. Where an entry sets the bit in the cycle in which a write of one
clears it, the bit is set, as for the other sticky bits. A write to IRQ_ENABLE
loads TILE_DONE_EN and ILL_CONDITIONED_EN together from its bits 0 and 1.

The core interrupt level of the ECO revision is::

    (TILE_DONE and TILE_DONE_EN) or (ILL_CONDITIONED and ILL_CONDITIONED_EN)

It reaches irq through the same register and synchroniser as in the base, so
irq follows ILL_CONDITIONED and ILL_CONDITIONED_EN after one clk cycle and two
to three hclk cycles as well.

A core reset clears ILL_CONDITIONED and ILL_CONDITIONED_EN, like every
register of minv_regs. A fabric reset alone leaves both bits as they are. irq
is low while the fabric domain is in reset and follows the core interrupt level
again after the release.

Metal revision
~~~~~~~~~~~~~~

The metal revision is the ECO revision with a saturation interrupt, made by a
change in metal alone. It reads 0x03 in the revision field of ID. Everything
that holds for the ECO revision holds for it, apart from these bits:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - meaning
   * - 0x0C
     - IRQ_ENABLE
     - 2 SATURATED_EN
     - read and write
     - irq also follows STATUS.SATURATED
   * - 0x10
     - ID
     - 15:8 revision (0x03)
     - read only
     - identifies the metal revision

A write to IRQ_ENABLE loads TILE_DONE_EN, ILL_CONDITIONED_EN and SATURATED_EN
together from its bits 0, 1 and 2, and a read returns the three bits there,
with bits 31:3 as zero. STATUS.SATURATED itself is unchanged: a lane result
that saturates sets it, and a write of one to STATUS bit 4 clears it. Where a
saturation and a write of one to clear meet in one cycle, the bit is set.

The core interrupt level of the metal revision is::

    (TILE_DONE and TILE_DONE_EN) or (ILL_CONDITIONED and ILL_CONDITIONED_EN)
      or (SATURATED and SATURATED_EN)

The level is registered in the core domain at the clk edge after the change
of any of its terms, and reaches irq through the same synchroniser as in the
base. irq therefore follows a saturation, a write of IRQ_ENABLE and a clear of
STATUS.SATURATED after one clk cycle and two to three hclk cycles, counted
from the edge at which the register or flag changes. A write to IRQ_ENABLE
takes effect in the core domain when its response is sent, so irq has followed
it at most three hclk cycles after the OKAY response.

.. list-table::
   :header-rows: 1

   * - event
     - SATURATED_EN
     - STATUS.SATURATED
     - irq
   * - power-up, then core reset
     - 0
     - 0
     - low until an enabled source is set
   * - core reset alone, in any traffic
     - cleared
     - cleared
     - low two to three hclk cycles after the core domain enters reset
   * - fabric reset alone, in any traffic
     - kept
     - kept
     - low while the fabric domain is in reset, then follows the core level
   * - write of IRQ_ENABLE
     - bit 2 of the write
     - unchanged
     - follows the new level

You can enable the saturation interrupt, run tiles, and on irq read STATUS,
rescale the tile's input and write one to STATUS bit 4 to lower irq again,
without polling STATUS between tiles.

Resets
------

rst_n and hresetn may be asserted at any time, each alone, and a pulse of any
width resets its domain. Both edges of each reset are synchronised to the
domain's clock. The core domain is in reset from the third rising edge of clk
after rst_n falls until it is released on the fourth rising edge after rst_n
rises, so that registers take their reset values at least at two edges. The
fabric domain behaves in the same way with hresetn and hclk. Where a reset
changes close to an edge, its effect can come one edge later.

While the core domain is in reset, no port accepts a transfer: issue_ready is
low, QR writes are ignored, det_rd_valid and vec_out_valid are low, detector
reads and pass-through beats are dropped, and an AHB transfer gets an ERROR
response. A core reset clears the queue and every tile in flight (no
cmpl_valid follows for them), and all registers of minv_regs. The SRAM contents
are kept. issue_ready is still high in the cycle before the edge at which the
core domain enters reset, so a command presented at that edge completes the
handshake, but it is cleared with the queue and gets no cmpl_valid. A transfer
sampled at the first edge after the release is accepted. On the issue port,
issue_ready rises at that edge, so the first command is taken at the edge after
it.

The bridge learns of a core reset from a core-domain flag that reset sets. The
flag stays set for eight clk cycles after the release, and after that until the
core has seen the bridge's request low, so every flag pulse is long enough for
the bridge's synchroniser to see it. While the flag is set the core performs no
request. While the bridge sees the flag it lowers its request and answers the
transfer in progress with ERROR. A transfer that starts while the bridge sees
the flag waits up to 16 hclk cycles for it to clear, and then proceeds, or gets
ERROR if the flag is still set.
A transfer answered ERROR therefore has no effect,
whatever the width and phase of the core reset. A transfer answered OKAY has
taken effect. Only a core reset under which the core domain enters reset
within three hclk cycles before the OKAY response, or later, can clear that
effect again, as it clears all core state.

A fabric reset alone leaves tiles running and the registers of minv_regs
intact. From the first hclk edge of the fabric domain's reset on,
ahb_hreadyout is high, ahb_hresp low and irq low. A transfer sampled while the
fabric domain is in reset therefore gets a zero-wait OKAY and has no effect.
Start no AHB transfer before the fifth hclk edge after hresetn rises, or the
sixth where hresetn rises close to an edge. A register access that had already
crossed into the core domain is completed there and its response is dropped.
After the release the bridge waits, with ahb_hreadyout low on a new transfer,
until the handshake is idle again and for seven more hclk cycles, so that an
acknowledgement still on its way is not taken for the new request.

1 GHz speed grade
-----------------

The 1 GHz speed grade is the metal revision at clk 1.0 ns, with hclk at 2.5 ns
as before. Its ports, pins, register map, ID (revision 0x03), detector read
timing, pass-through, issue_ready rules, conflict rules and resets are those of
the metal revision, counted in clk cycles. What a neighbour sees differently is
the time of completion alone. A command completes in the same clk cycle as in
the metal revision (section "Issue and completion"), which at 1.0 ns comes 20%
sooner, and back-to-back 64-subcarrier tiles complete every 1,024 cycles. The
core-clock port budgets keep the release's share of the period (specification,
1 GHz speed grade).

Compact derivative
------------------

The compact derivative is the metal revision laid out anew in a smaller die,
at the same clocks (clk 1.25 ns, hclk 2.5 ns). Its ports, port budgets,
register map, ID (revision 0x03), detector read timing, pass-through,
issue_ready and conflict rules, resets and completion cycles are those of the
metal revision, so you drive it as you drive the metal revision. Only the pin
positions differ. Each port stays on its released edge and layer pair, and bit
i of vec_in_data and vec_out_data stay at one height, but the order and
positions along each edge follow the derivative's macro places. Take them from
the derivative's pin-order view, not from the released one (specification,
Compact derivative).
