# spare flop                 register of revision 3                   polarity
spare_registers_9_flop_0     u_regs.flags[6]$_SDFF_PP0_               inverted
spare_registers_12_flop_0    u_regs.u_flags_sync.stage1[6]$_DFF_P_    true
spare_registers_12_flop_1    u_regs.u_flags_sync.stage2[6]$_DFF_P_    inverted
spare_registers_11_flop_0    u_regs.clear_mask[6]$_DFFE_PP_           true
