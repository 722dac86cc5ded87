# Layout settings of the 1 GHz speed grade (minv_1ghz), read after flow/settings.tcl

# The macros join the tree two levels above their nearest leaf, through a feed
# buffer on that net, so that they stay about one buffer ahead of the
# registers that write them while the register branch beside them keeps its
# load. In the release all six factor SRAMs hung on the level-3 net of the QR
# write port's branch, which put that branch 22 ps after the others.
set macro_clock_advance 2
set macro_clock_feed 1

# The grade holds the rounding of ECO 1 in its RTL, so no L6 reserve is kept
# for a later ECO. The flow still reports the L6 registers' slack.
set l6_reserve 0.0

# Repair aims at 5% of the 1.0 ns period
set wns_target -50.0

# The grade replaces the released block in the SoC floorplan, so it keeps the
# released outline; the utilisation follows from its netlist.
set keep_frozen_outline 1

# The tree builder moves clock gates after the scan enable tree was built at
# placement. In the first full pass the pass-through's second-stage gate lay
# about 180 um from the buffer that drives its test enable, and the sign-off
# read 349.5 ps of slew there at SS, over the limit of 320 ps. A buffer beside
# the gate only moved the long wire to its own input (338.3 ps in the second
# run), so a far gate now joins the nearest branch of the tree instead.
set gate_enable_buffer_distance 40.0
