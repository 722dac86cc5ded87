# Timer notes that are no fault of the constraints

# The first named mode replaces the default one, which the timer reports, as it
# does a mode that has no scene yet and a command that names no scene. At its
# first update it also reports that the FF view of the RVT simple cells lacks
# a group of some XOR arcs.
set accepted_notes {STA-3451 STA-3373 STA-1556 STA-1122}
