# Spare flop of ECO 3 and the RTL register that it holds: instance register
spare_regs_sdf_1 regs.saturated_enable
