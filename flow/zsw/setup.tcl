# ----------------------------------------------------------------------
# setup.tcl  Settings of the ZSW layout, by stage
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl

# ----------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------

set design        zsw
set netlist       $::env(ZSW_NETLIST)
set sdc_files     $::env(ZSW_SDC)
set layout_dir    $::env(LAYOUT_DIR)
set platform_dir  $::env(PLATFORM_DIR)
set views_dir     $::env(VIEWS_DIR)
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set bank_master   sky130_sram_2kbyte_1rw1r_32x512_8
set bank_lef      $views_dir/$bank_master.lef
set bank_lib      $views_dir/$bank_master.lib

# corner name, standard-cell Liberty
set corner_libs {
    slow     sky130_fd_sc_hd__ss_100C_1v60.lib
    typical  sky130_fd_sc_hd__tt_025C_1v80.lib
    fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
}

set site          unithd
set cell_prefix   sky130_fd_sc_hd__
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell      sky130_fd_sc_hd__conb_1
set dont_use {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*   sky130_fd_sc_hd__clkdlybuf4s*
}
set threads       8

# ----------------------------------------------------------------------
# Floorplan (core coordinates in um, die origin at 0 0)
# ----------------------------------------------------------------------

# Set once the outline is frozen from the measured cell area, after which
# the floorplan check holds utilization to its target.
set outline_frozen      0
set target_utilization  0.48

# The core is two banks and the spine wide, in whole sites (0.46 um), and
# the bank stack keeps its planned height. Each band is as tall as the
# cells measured at placement in its regions need at region_density, less
# what the spine beside the bank rows holds. The south band takes the
# channels, the west end and the foot (with the spine beside row 0), and
# the north band what the spine beside rows 2 and 3 leaves of the north's
# cells. The core is then rounded up to whole rows (2.72 um).
#
# At the 48% utilization that the requirements ask for, the bands would
# be 40 um lower. The gaps and the spine beside row 1 are kept nearly
# empty for the buses, so the regions would be filled to about 75% before
# the clock tree and repair, and the foot then does not legalize.
set placed_cell_area    464389.0
set placed_south_area   282206.0
set placed_north_area   161030.0
set region_density      0.67
set bank_width          683.1
set bank_height         416.54
set spine_width         233.22
set read_gap_height     40.46
set write_gap_height    79.46
set site_width          0.46
set row_height          2.72
set bank_halo           4.0
set die_margin_x        20.24
set die_margin_y        10.88

set core_width        [expr {2 * $bank_width + $spine_width}]
set stack_height      [expr {4 * $bank_height + 2 * $read_gap_height + $write_gap_height}]
set spine_rows        [expr {$spine_width - 2 * $bank_halo}]
set south_band_height [expr {($placed_south_area / $region_density - $spine_rows * $bank_height) / $core_width + $bank_halo}]
set north_band_height [expr {($placed_north_area / $region_density - $spine_rows * (2 * $bank_height + $read_gap_height + $bank_halo)) / $core_width + $bank_halo}]
set core_height       [expr {ceil(($south_band_height + $stack_height + $north_band_height) / $row_height) * $row_height}]
set south_band_height [expr {$core_height - $stack_height - $north_band_height}]

# bank rows: bottom edge in core y, orientation of the east and west column
set row_pitch_read  [expr {$bank_height + $read_gap_height}]
set row_pitch_write [expr {$bank_height + $write_gap_height}]
set bank_rows [list \
    0  $south_band_height                                                       R0  MY   \
    1  [expr {$south_band_height + $row_pitch_read}]                            MX  R180 \
    2  [expr {$south_band_height + $row_pitch_read + $row_pitch_write}]         R0  MY   \
    3  [expr {$south_band_height + 2 * $row_pitch_read + $row_pitch_write}]     MX  R180 \
]

# Each bank top edge is put this far above a line of the router's 6.9 um
# grid. Offsets of 2.5 um and more left the channel mouths overflowed.
set gcell_pitch         6.9
set bank_top_offset     1.0
set tap_distance        14

# low-density area at the foot of the spine beside row 0, max density in
# percent, kept free for the header ECO
set eco_area_density    35
set eco_area_height     100.0

# placement regions: largest net that labels, depth of the register boxes
# beside the bank pins
set label_fanout_limit  32
set write_box_depth     10.88
set read_box_depth      8.16

# pins: layers and spacing
set pin_layer_ns    met2
set pin_layer_we    met3
set pin_pitch_ns    2.76
set pin_pitch_we    1.36

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net       VPWR
set ground_net      VGND
set rail_width      0.48
set ring_width      3.0
set ring_spacing    1.7
set ring_offset     2.0
set strap4_width    1.6
set strap4_pitch    27.14
set strap5_width    1.6
set strap5_pitch    27.2
set strap_keepout   6.0

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density       0.62
set place_max_density   0.70
set scan_chains_clk     7
set scan_chains_hclk    1
set scan_enable_fanout  32
set scan_strip_height   30.0
set signal_layers       met1-met5
set clock_layers        met3-met5

# ----------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------

set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_max_skew      0.15
set setup_margin        0.05
set hold_margin         0.15

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# layer, global-route capacity reduction
set route_adjustments {
    met1  0.45
    met2  0.35
    met3  0.10
    met4  0.10
    met5  0.10
}
set antenna_cell        sky130_fd_sc_hd__diode_2
set antenna_margin      30
set fill_cells          {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells         {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
