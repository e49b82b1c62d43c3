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
    "_27676_",
    "_27677_",
    "_27678_",
    "_27681_",
    "_27682_",
    "_27683_",
    "_27809_",
    "_27810_",
    "_27811_",
    "_27813_",
    "_27814_",
    "_27815_",
    "_27925_",
    "_27926_",
    "_27927_",
    "_27929_",
    "_27930_",
    "_27931_",
    "_28043_",
    "_28044_",
    "_28047_",
    "_28048_",
    "_28159_",
    "_28160_",
    "_28163_",
    "_28164_",
    "_28272_",
    "_28273_",
    "_28276_",
    "_28277_",
    "_28391_",
    "_28395_",
    "_28512_",
    "_28513_",
    "_28514_",
    "_28516_",
    "_28518_",
    "hold130405",
    "load_slew122539",
    "load_slew122540",
    "load_slew122675",
    "load_slew122742",
    "load_slew122764",
    "load_slew122765",
    "remap127881",
    "remap127882",
    "remap128020",
    "remap128021",
    "remap128022",
    "remap128023",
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
    "_21330_",
    "_21332_",
    "_21370_",
    "_21468_",
    "_21585_",
    "_27401_",
    "_27452_",
    "_27454_",
    "_27483_",
    "_27536_",
    "_27690_",
    "_27935_",
    "_28389_",
    "_28397_",
    "g_channel[0].u_packer.entry_start[30]$_DFFE_PP_",
    "g_channel[0].u_packer.entry_start[31]$_DFFE_PP_",
    "g_channel[0].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[0].u_packer.newest$_DFFE_PP0P_",
    "g_channel[1].u_packer.entry_start[79]$_DFFE_PP_",
    "g_channel[1].u_packer.newest$_DFFE_PP0P_",
    "g_channel[1].u_packer.state[1]$_DFFE_PP0P_",
]
