// ----------------------------------------------------------------------
// zsw.f  RTL file list of the ZSW block
// ----------------------------------------------------------------------
rtl/zsw_pkg.sv
rtl/zsw_sync.sv
rtl/zsw_clock_gate.sv
rtl/zsw_frontend.sv
rtl/zsw_history.sv
rtl/zsw_window.sv
rtl/zsw_packer.sv
rtl/zsw_timestamp.sv
rtl/zsw_crossbar.sv
rtl/zsw_bank.sv
rtl/zsw_bank_claim.sv
rtl/zsw_segment_pool.sv
rtl/zsw_time_range.sv
rtl/zsw_trigger_match.sv
rtl/zsw_segment_manager.sv
rtl/zsw_readout.sv
rtl/zsw_registers.sv
rtl/zsw_ahb.sv
rtl/zsw.sv
