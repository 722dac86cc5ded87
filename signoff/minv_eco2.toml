include = "signoff/minv.limits.toml"
design = "eco/design_eco2.json"

# The reference netlist is the ECO 1 layout's netlist with the ECO 2 gate
# patch, before the layout stage. The project proves it equal to the patched
# RTL (make eco2-equivalence).
[files]
synth = "build/eco2/eco2.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[frozen]
start = "build/eco2/base/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["regs.ill_conditioned_status$_SDFF_PP0_", "regs.ill_conditioned_enable$_SDFFE_PP0P_"]
reason = "the two flops of ECO 2, STATUS bit 5 and IRQ_ENABLE bit 1, join the ungated STATUS leaf of minv_regs as the specification places them"

# Cells added plus cells moved at most 1% of the start's instances. The ECO 1
# layout has 53,307 (cells and macros, taps and fill aside), so 533. The count
# against the base is made by make eco2-changes.
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 533

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset clears the first two stages of its own reset synchroniser (core_reset, fabric_reset) at once, is released from them on the second rising edge of its clock, and reaches the registers through two more plain stages, so that it asserts and releases at clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode passes the raw resets around the synchronisers to the synchronous resets of all registers; the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_bridge.request$*", "regs.acknowledge$*", "regs.reset_flag$*", "regs.irq_level$*"]
reason = "four-phase request and acknowledge, the core-reset flag and the interrupt level, each a level held until the other side has seen it, into a two-flop minv_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_bridge.request_write*", "ahb_bridge.request_address*", "ahb_bridge.request_data*", "regs.response_data*"]
reason = "the request word is held while the request is high and is read in the core only behind the synchronised request; the response word is held while the acknowledge is high and loads ahb_hrdata only behind the synchronised acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL has the scan ports with scan_out driven low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-wide and word-aligned, so the two low address bits are not decoded; SEQ and NONSEQ transfers are served alike, so htrans[0] is not read; no register has a bit above 19"
