# ----------------------------------------------------------------------
# zsw_eco.frozen.toml  Frozen parts of the header-flag ECO
# ----------------------------------------------------------------------
# Written by flow/eco/frozen.tcl (make eco-frozen) from the ECO's stage
# reports. Do not edit: a new base or patch writes it again.

[frozen]
start = "build/layout/6_finish/zsw.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the header flags' cones and flip-flops to the base's routed database. Under placement, the logic cells of the old cones that no register reads any longer are removed. Under clock_tree, each new flip-flop is a new sink of an existing leaf net. A base cell moves only where it drives a net that the patch changed and was sized up for the slew and load limits, and the legalizer found it room a few rows away. No layer is held, because the router moves the wires of neighbouring nets to make way for the changed ones. The power grid is special wiring, which the router does not touch."
except = [
    # cells of the old cones that the patch left without a load
    "_27675_",
    "_27676_",
    "_27677_",
    "_27679_",
    "_27680_",
    "_27681_",
    "_27792_",
    "_27793_",
    "_27794_",
    "_27796_",
    "_27797_",
    "_27798_",
    "_27910_",
    "_27911_",
    "_27912_",
    "_27915_",
    "_27916_",
    "_28027_",
    "_28028_",
    "_28031_",
    "_28032_",
    "_28149_",
    "_28150_",
    "_28153_",
    "_28154_",
    "_28260_",
    "_28261_",
    "_28264_",
    "_28265_",
    "_28386_",
    "_28387_",
    "_28390_",
    "_28391_",
    "_28494_",
    "_28495_",
    "_28496_",
    "_28498_",
    "_28499_",
    "_28500_",
    "_36932_",
    "_36933_",
    "_36941_",
    "_36955_",
    "_36965_",
    "_36977_",
    "_36980_",
    "_36988_",
    "_36994_",
    "_37005_",
    "_37009_",
    "_37018_",
    "_37024_",
    "_37035_",
    "_37037_",
    "_37046_",
    "_37052_",
    "_37063_",
    "_37065_",
    "_37073_",
    "_37079_",
    "_37090_",
    "_37092_",
    "_37100_",
    "_37106_",
    "_37117_",
    "_37119_",
    "_37126_",
    "_37132_",
    "_37142_",
    "_37144_",
    "_37152_",
    "_37158_",
    "hold121442",
    "hold123232",
    "hold123251",
    "hold123366",
    "hold123534",
    "hold123547",
    "hold123592",
    "load_slew113814",
    "load_slew113815",
    "load_slew113816",
    "load_slew113817",
    "load_slew113825",
    "load_slew114622",
    "load_slew114623",
    "load_slew114624",
    "load_slew115090",
    "load_slew115482",
    "load_slew115483",
    "load_slew115495",
    "load_slew115496",
    "load_slew115503",
    "load_slew115504",
    "load_slew115511",
    "load_slew115512",
    "load_slew115629",
    "load_slew115630",
    "load_slew115639",
    "load_slew115640",
    "load_slew115782",
    "load_slew115783",
    # new flip-flops, each on the leaf net of its nearest flip-flop
    "g_channel[0].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[0].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[1].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[1].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[2].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[2].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[3].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[3].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[4].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[4].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[5].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[5].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[6].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[6].u_packer.fill_flag$_DFFE_PP0P_",
    "g_channel[7].u_packer.continuation_flag$_DFFE_PP0P_",
    "g_channel[7].u_packer.fill_flag$_DFFE_PP0P_",
    # base drivers of changed nets, sized up and moved by the legalizer
    "_21633_",
    "_21635_",
    "_21658_",
    "_21665_",
    "_22275_",
    "_22570_",
    "_27392_",
    "_27484_",
    "_27501_",
    "_27565_",
    "_27566_",
    "_28035_",
    "_28148_",
    "_28152_",
    "_28268_",
    "_28385_",
    "_32099_",
    "_36922_",
    "g_channel[0].u_packer.pair[22]$_DFF_P_",
    "g_channel[2].u_packer.entry_start[30]$_DFFE_PP_",
    "g_channel[2].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[30]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[31]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[6].u_packer.newest$_DFFE_PP0P_",
    "u_registers.pre_field[2]$_DFFE_PP1P_",
]
