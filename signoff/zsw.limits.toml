# ----------------------------------------------------------------------
# zsw.limits.toml  Sign-off limits of the ZSW block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# each bank counted at 8 mW for static IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "hclk"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name     = "trg_*"
modes    = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name     = ["rd_ready", "ack_valid", "ack_segment"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["rd_valid", "rd_data", "rd_segment", "rd_last"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn"]
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["hreadyout", "hresp", "hrdata"]
modes     = ["func"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Throughput and latency, from the testbench's FIGURE lines
# ----------------------------------------------------------------------

# readout at one word per clock while qualified segments wait
[[goal]]
figure = "bench_readout_words_per_kcycle"
min    = 1000

# sample in to written in its bank, 23 cycles at a depth of 32 samples
[[goal]]
figure = "write_latency_beyond_history_cycles"
value  = "bench_max_write_latency_cycles - bench_pretrigger_samples / 2"
max    = 7

# trigger accept to every matching segment qualified
[[goal]]
figure = "bench_max_qualify_latency_cycles"
max    = 4

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

# 48% utilization of the frozen cell area (486,857 um2) over the core less
# the banks gives a die of 1,639.90 x 2,080.80 um
[[goal]]
figure = "die_area_um2"
max    = 3412304
