# ASAP7 slow-corner libraries

# Read the standard cells in the order of tools.mk, LVT first for the units and the flops
if {![info exists ::env(ASAP7_LIBS)] || ![llength $::env(ASAP7_LIBS)]} {
    error "libraries: ASAP7_LIBS names no Liberty file; run through tools/tools.mk with PLATFORM_DIR set"
}
foreach library $::env(ASAP7_LIBS) {
    read_liberty $library
}

# Bar the platform's excluded sizes, scan and gate cells, latches and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep every flop in LVT
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Read the SRAM last, since its view is in ns
read_liberty $::env(SRAM_LIB)
