# ----------------------------------------------------------------------
# zsw.sdc  Clocks, port budgets and crossings of the ZSW block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Periods by mode
# ----------------------------------------------------------------------

# The sign-off modes set zsw_mode before they source this file. Read alone,
# it is the layout's constraints: functional clocks with scan_en and
# test_mode free, so that repair sees the shift paths too.
if {![info exists zsw_mode]} {
    set zsw_mode layout
}
switch -- $zsw_mode {
    func       { set clk_period 11.111; set hclk_period 20.0 }
    layout     { set clk_period 11.111; set hclk_period 20.0 }
    scan_shift { set clk_period 40.0;   set hclk_period 40.0 }
    default    { error "zsw.sdc: unknown mode $zsw_mode" }
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

switch -- $zsw_mode {
    func {
        # functional mode: scan enable low, resets live
        set_case_analysis 0 [get_ports scan_en]
        # functional mode: test mode off, so rst_n and hresetn reach their registers
        set_case_analysis 0 [get_ports test_mode]
    }
    scan_shift {
        # shift mode: every scan flip-flop takes its scan input and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
        # shift mode: test mode holds every asynchronous reset released
        set_case_analysis 1 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take a wider derate at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The banks' own 0.04 ns limit on address and mask pins is below any cell's
# output slew. The design limit below is the one those pins are held to.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------
# Clock references for port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# ----------------------------------------------------------------------
# Samples (south edge, clk)
# ----------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_reference -max 4.4 $sample_inputs
set_input_delay {*}$clk_reference -min 0.0 $sample_inputs

# ----------------------------------------------------------------------
# Trigger accept (north edge, clk)
# ----------------------------------------------------------------------

set trigger_inputs [get_ports {trg_valid trg_time[*]}]
set_input_delay {*}$clk_reference -max 5.5 $trigger_inputs
set_input_delay {*}$clk_reference -min 0.0 $trigger_inputs

# ----------------------------------------------------------------------
# Readout stream (north edge, clk)
# ----------------------------------------------------------------------

set_input_delay {*}$clk_reference -max 5.0 [get_ports rd_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rd_ready]

set readout_outputs [get_ports {rd_valid rd_data[*] rd_segment[*] rd_last}]
set_output_delay {*}$clk_reference -max 5.0 $readout_outputs
set_output_delay {*}$clk_reference -min 0.0 $readout_outputs

# ----------------------------------------------------------------------
# Segment ack (north edge, clk)
# ----------------------------------------------------------------------

set ack_inputs [get_ports {ack_valid ack_segment[*]}]
set_input_delay {*}$clk_reference -max 5.0 $ack_inputs
set_input_delay {*}$clk_reference -min 0.0 $ack_inputs

# ----------------------------------------------------------------------
# AHB-Lite slave (west edge, hclk)
# ----------------------------------------------------------------------

# hresetn is released in step with hclk, so its recovery and removal are
# timed here like any other AHB input.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$hclk_reference -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0  $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$hclk_reference -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0  $ahb_outputs

# ----------------------------------------------------------------------
# Sample-domain reset (west edge, clk)
# ----------------------------------------------------------------------

# rst_n is released in step with clk by the clk domain's reset controller,
# so its recovery and removal at the reset synchronizer are timed like any
# other clk input. A release that missed an edge would move time 0.
set_input_delay {*}$clk_reference -max 5.5 [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------
# Test (west edge)
# ----------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on hclk. A fifth of the period
# is left outside the block for each scan pin.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set clk_test_budget   [expr {0.2 * $clk_period}]
set hclk_test_budget  [expr {0.2 * $hclk_period}]

set_input_delay  {*}$clk_reference  -max $clk_test_budget  $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0.0               $clk_scan_inputs
set_output_delay {*}$clk_reference  -max $clk_test_budget  $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0.0               $clk_scan_outputs
set_input_delay  {*}$hclk_reference -max $hclk_test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_reference -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_reference -max $hclk_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_reference -min 0.0               [get_ports {scan_out[7]}]

# scan_en and test_mode reach registers of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_reference  -max $clk_test_budget  $test_controls
set_input_delay {*}$clk_reference  -min 0.0               $test_controls
set_input_delay {*}$hclk_reference -max $hclk_test_budget $test_controls -add_delay
set_input_delay {*}$hclk_reference -min 0.0               $test_controls -add_delay

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------

# The clocks are asynchronous, and every path between them ends at a
# two-flop synchronizer or at a word held while a request or acknowledge
# is in flight. A held word (request address, data and write flag, and
# response_data into hrdata) is taken two synchronizer edges after its
# request or acknowledge is first seen, at least 22.2 ns after launch.
# One clk period leaves it half of that.
set held_bound 11.111
set_max_delay $held_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks: no hold relation from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $held_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# asynchronous clocks: no hold relation from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Request, acknowledge and clk_ready take 2 ns into their synchronizers.
# After a reset of clk alone the fallen acknowledge must reach hclk within
# 10 ns of the cut, and the reset itself takes about 7 ns to reach that
# register at the slow corner. The held words keep the wider bound above,
# because their decode to the configuration registers takes about 9 ns.
set sync_bound 2.0
# acknowledge and clk_ready into the hclk synchronizer
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ahb.u_sync.first_stage*/D}]
# request into the clk synchronizer
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_registers.u_request_sync.first_stage*/D}]

unset zsw_mode
