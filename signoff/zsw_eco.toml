# ----------------------------------------------------------------------
# zsw_eco.toml  Sign-off configuration of the header-flag revision
# ----------------------------------------------------------------------

# The grid is frozen, so the base's feed points hold for this revision.
# The [frozen] table of the ECO layout joins this list in its own file.
include = ["signoff/zsw_eco.limits.toml", "signoff/zsw.power.toml"]
design  = "build/eco/src/design.json"

# The build folders, so that a run can judge another build by -D
[vars]
synth_dir       = "build/eco/synth"
layout_dir      = "build/eco/layout"
base_layout_dir = "build/layout"

# ----------------------------------------------------------------------
# ECO results
# ----------------------------------------------------------------------

# The netlist is the patched RTL's own synthesis, and the layout is the
# ECO on the base's routed database.
[files]
synth = "$synth_dir/zsw.v"
def   = "$layout_dir/6_finish/zsw.def"
gds   = "$layout_dir/6_finish/zsw.gds"

# Cells added and moved by the ECO
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300

# The ECO keeps the base's run-time LEF, which adds antenna gate areas to
# the bank's inputs, so that the router protects the nets into the banks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$base_layout_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsw_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/zsw_scan_shift.sdc"]

# ----------------------------------------------------------------------
# Ports and bank pins
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Shift mode keeps the functional budgets.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 5.0]

# The scan ports, scan_en and test_mode leave a fifth of their clock's
# period outside the block, in both modes.
# rst_n is released in step with clk, within the trigger's budget.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name       = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.macro_pin]]
name   = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the bank's 0.04 ns slew limit on address and mask pins is below any cell's output slew, so these pins are held to the design limit of the SDC"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the AHB-Lite slave serves SEQ and NONSEQ transfers alike, so only htrans[1] is read"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the registers after the floorplan and the chains are stitched after the first placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released in step with clk, timed for recovery and removal; it reaches only the two-flop reset synchronizer, which releases the clk domain two edges after the first edge with rst_n high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_registers.acknowledge", "u_registers.clk_ready"]
reason = "request and acknowledge of the register handshake, and the clk domain's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_data", "u_ahb.request_write"]
reason = "loaded only at the hclk edge that raises the request and never reset, so they hold while a request is in flight; taken in the clk domain only at the synchronized request, and after hresetn no request rises before the fifth hclk edge, when a cut request can no longer be taken"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_data"]
to     = ["u_ahb.hrdata"]
reason = "loaded only at an access and never reset, and taken into hrdata only at the synchronized acknowledge; after a reset of clk alone it is loaded again no earlier than 50 ns after the cut, later than the hclk side takes it"
