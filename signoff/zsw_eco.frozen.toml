# ----------------------------------------------------------------------
# zsw_eco.frozen.toml  Frozen parts of the header-flag ECO
# ----------------------------------------------------------------------
# Written by flow/eco/frozen.tcl (make eco-frozen) from the ECO's stage
# reports. Do not edit: a new base or patch writes it again.

[frozen]
start = "build/layout/6_finish/zsw.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the header flags' cones and flip-flops to the base's routed database. Under placement, the logic cells of the old cones that no register reads any longer are removed. Under clock_tree, each new flip-flop is a new sink of an existing leaf net. A base cell moves only where it drives a net that the patch changed and was sized up for the slew and load limits, or lies on a path that the ECO's route left below the setup or hold margin and was sized for it or moved a few sites by that repair, and the legalizer found it room a few rows away. No layer is held, because the router moves the wires of neighbouring nets to make way for the changed ones. The power grid is special wiring, which the router does not touch."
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
    "hold123232",
    "hold123251",
    "hold123547",
    "hold123592",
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
    # base cells sized up for the limits or for timing, or moved by that repair
    "_20875_",
    "_20879_",
    "_21242_",
    "_21586_",
    "_21633_",
    "_21635_",
    "_21658_",
    "_21660_",
    "_21665_",
    "_21719_",
    "_21828_",
    "_22249_",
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
    "_29514_",
    "_29515_",
    "_29519_",
    "g_channel[2].u_packer.entry_start[30]$_DFFE_PP_",
    "g_channel[2].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[30]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[31]$_DFFE_PP_",
    "g_channel[3].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[3].u_window.window$_DFF_PP0_",
    "g_channel[3].u_window.window$_DFF_PP0_",
    "g_channel[6].u_packer.newest$_DFFE_PP0P_",
    "load_slew112813",
    "load_slew115540",
    "remap119694",
    "remap123133",
]
