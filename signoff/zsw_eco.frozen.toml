# ----------------------------------------------------------------------
# zsw_eco.frozen.toml  Frozen parts of the header-flag ECO
# ----------------------------------------------------------------------
# Written by flow/eco/frozen.tcl (make eco-frozen) from the ECO's stage
# reports. Do not edit: a new base or patch writes it again.

[frozen]
start = "build/layout/6_finish/zsw.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the header flags' cones and flip-flops to the base's routed database. Under placement, the logic cells of the old cones that no register reads any longer are removed. Under clock_tree, each new flip-flop is a new sink of an existing leaf net. No cell of the base moves. No layer is held, because the router moves the wires of neighbouring nets to make way for the changed ones. The power grid is special wiring, which the router does not touch."
except = [
    # cells of the old cones that the patch left without a load
    "_27846_",
    "_27847_",
    "_27848_",
    "_27850_",
    "_27851_",
    "_27852_",
    "_27965_",
    "_27966_",
    "_27967_",
    "_27969_",
    "_27970_",
    "_27971_",
    "_28083_",
    "_28084_",
    "_28085_",
    "_28087_",
    "_28088_",
    "_28089_",
    "_28201_",
    "_28202_",
    "_28205_",
    "_28206_",
    "_28315_",
    "_28316_",
    "_28319_",
    "_28320_",
    "_28431_",
    "_28432_",
    "_28435_",
    "_28436_",
    "_28574_",
    "_28575_",
    "_28578_",
    "_28579_",
    "_28691_",
    "_28692_",
    "_28693_",
    "_28695_",
    "_28696_",
    "_28697_",
    "hold120515",
    "load_slew115657",
    "load_slew115658",
    "load_slew115736",
    "load_slew115737",
    "load_slew115742",
    "load_slew115743",
    "load_slew115745",
    "load_slew115759",
    "load_slew115760",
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
]
