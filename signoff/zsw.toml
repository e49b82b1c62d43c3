# ----------------------------------------------------------------------
# zsw.toml  Sign-off configuration of the ZSW block
# ----------------------------------------------------------------------

include = "signoff/zsw.limits.toml"
design  = "design.json"

# The build folders, so that a run can judge another build by -D
[vars]
synth_dir  = "build/synth"
layout_dir = "build/layout"

# ----------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------

[files]
synth = "$synth_dir/zsw.v"
def   = "$layout_dir/6_finish/zsw.def"
gds   = "$layout_dir/6_finish/zsw.gds"

# The run-time LEF adds antenna gate areas to the bank's inputs, which the
# kit's LEF lacks, so that the router protects the nets into the banks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$layout_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan_shift"]
reason = "test_mode holds every asynchronous reset released in shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_registers.acknowledge", "u_registers.clk_ready"]
reason = "request and acknowledge of the register handshake, and the clk domain's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_data", "u_ahb.request_write"]
reason = "held in the hclk domain while a request is in flight and taken in the clk domain only at the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_data"]
to     = ["u_ahb.hrdata"]
reason = "held in the clk domain until the acknowledge and taken into hrdata only at the synchronized acknowledge"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The supply pins are the met5 straps, fed at both ends at the core edge.
[power]
sources.VPWR = [
    ["met5",   11.04,   38.08], ["met5", 1628.86,   38.08],
    ["met5",   11.04,   65.28], ["met5", 1628.86,   65.28],
    ["met5",   11.04,   92.48], ["met5", 1628.86,   92.48],
    ["met5",   11.04,  119.68], ["met5", 1628.86,  119.68],
    ["met5",   11.04,  146.88], ["met5", 1628.86,  146.88],
    ["met5",   11.04,  174.08], ["met5", 1628.86,  174.08],
    ["met5",   11.04,  201.28], ["met5", 1628.86,  201.28],
    ["met5",   11.04,  228.48], ["met5", 1628.86,  228.48],
    ["met5",   11.04,  255.68], ["met5", 1628.86,  255.68],
    ["met5",   11.04,  282.88], ["met5", 1628.86,  282.88],
    ["met5",   11.04,  310.08], ["met5", 1628.86,  310.08],
    ["met5",   11.04,  337.28], ["met5", 1628.86,  337.28],
    ["met5",   11.04,  364.48], ["met5", 1628.86,  364.48],
    ["met5",   11.04,  391.68], ["met5", 1628.86,  391.68],
    ["met5",   11.04,  418.88], ["met5", 1628.86,  418.88],
    ["met5",   11.04,  446.08], ["met5", 1628.86,  446.08],
    ["met5",   11.04,  473.28], ["met5", 1628.86,  473.28],
    ["met5",   11.04,  500.48], ["met5", 1628.86,  500.48],
    ["met5",   11.04,  527.68], ["met5", 1628.86,  527.68],
    ["met5",   11.04,  554.88], ["met5", 1628.86,  554.88],
    ["met5",   11.04,  582.08], ["met5", 1628.86,  582.08],
    ["met5",   11.04,  609.28], ["met5", 1628.86,  609.28],
    ["met5",   11.04,  636.48], ["met5", 1628.86,  636.48],
    ["met5",   11.04,  663.68], ["met5", 1628.86,  663.68],
    ["met5",   11.04,  690.88], ["met5", 1628.86,  690.88],
    ["met5",   11.04,  718.08], ["met5", 1628.86,  718.08],
    ["met5",   11.04,  745.28], ["met5", 1628.86,  745.28],
    ["met5",   11.04,  772.48], ["met5", 1628.86,  772.48],
    ["met5",   11.04,  799.68], ["met5", 1628.86,  799.68],
    ["met5",   11.04,  826.88], ["met5", 1628.86,  826.88],
    ["met5",   11.04,  854.08], ["met5", 1628.86,  854.08],
    ["met5",   11.04,  881.28], ["met5", 1628.86,  881.28],
    ["met5",   11.04,  908.48], ["met5", 1628.86,  908.48],
    ["met5",   11.04,  935.68], ["met5", 1628.86,  935.68],
    ["met5",   11.04,  962.88], ["met5", 1628.86,  962.88],
    ["met5",   11.04,  990.08], ["met5", 1628.86,  990.08],
    ["met5",   11.04, 1017.28], ["met5", 1628.86, 1017.28],
    ["met5",   11.04, 1044.48], ["met5", 1628.86, 1044.48],
    ["met5",   11.04, 1071.68], ["met5", 1628.86, 1071.68],
    ["met5",   11.04, 1098.88], ["met5", 1628.86, 1098.88],
    ["met5",   11.04, 1126.08], ["met5", 1628.86, 1126.08],
    ["met5",   11.04, 1153.28], ["met5", 1628.86, 1153.28],
    ["met5",   11.04, 1180.48], ["met5", 1628.86, 1180.48],
    ["met5",   11.04, 1207.68], ["met5", 1628.86, 1207.68],
    ["met5",   11.04, 1234.88], ["met5", 1628.86, 1234.88],
    ["met5",   11.04, 1262.08], ["met5", 1628.86, 1262.08],
    ["met5",   11.04, 1289.28], ["met5", 1628.86, 1289.28],
    ["met5",   11.04, 1316.48], ["met5", 1628.86, 1316.48],
    ["met5",   11.04, 1343.68], ["met5", 1628.86, 1343.68],
    ["met5",   11.04, 1370.88], ["met5", 1628.86, 1370.88],
    ["met5",   11.04, 1398.08], ["met5", 1628.86, 1398.08],
    ["met5",   11.04, 1425.28], ["met5", 1628.86, 1425.28],
    ["met5",   11.04, 1452.48], ["met5", 1628.86, 1452.48],
    ["met5",   11.04, 1479.68], ["met5", 1628.86, 1479.68],
    ["met5",   11.04, 1506.88], ["met5", 1628.86, 1506.88],
    ["met5",   11.04, 1534.08], ["met5", 1628.86, 1534.08],
    ["met5",   11.04, 1561.28], ["met5", 1628.86, 1561.28],
    ["met5",   11.04, 1588.48], ["met5", 1628.86, 1588.48],
    ["met5",   11.04, 1615.68], ["met5", 1628.86, 1615.68],
    ["met5",   11.04, 1642.88], ["met5", 1628.86, 1642.88],
    ["met5",   11.04, 1670.08], ["met5", 1628.86, 1670.08],
    ["met5",   11.04, 1697.28], ["met5", 1628.86, 1697.28],
    ["met5",   11.04, 1724.48], ["met5", 1628.86, 1724.48],
    ["met5",   11.04, 1751.68], ["met5", 1628.86, 1751.68],
    ["met5",   11.04, 1778.88], ["met5", 1628.86, 1778.88],
    ["met5",   11.04, 1806.08], ["met5", 1628.86, 1806.08],
    ["met5",   11.04, 1833.28], ["met5", 1628.86, 1833.28],
    ["met5",   11.04, 1860.48], ["met5", 1628.86, 1860.48],
    ["met5",   11.04, 1887.68], ["met5", 1628.86, 1887.68],
    ["met5",   11.04, 1914.88], ["met5", 1628.86, 1914.88],
    ["met5",   11.04, 1942.08], ["met5", 1628.86, 1942.08],
    ["met5",   11.04, 1969.28], ["met5", 1628.86, 1969.28],
    ["met5",   11.04, 1996.48], ["met5", 1628.86, 1996.48],
    ["met5",   11.04, 2023.68], ["met5", 1628.86, 2023.68],
]
sources.VGND = [
    ["met5",   11.04,   24.48], ["met5", 1628.86,   24.48],
    ["met5",   11.04,   51.68], ["met5", 1628.86,   51.68],
    ["met5",   11.04,   78.88], ["met5", 1628.86,   78.88],
    ["met5",   11.04,  106.08], ["met5", 1628.86,  106.08],
    ["met5",   11.04,  133.28], ["met5", 1628.86,  133.28],
    ["met5",   11.04,  160.48], ["met5", 1628.86,  160.48],
    ["met5",   11.04,  187.68], ["met5", 1628.86,  187.68],
    ["met5",   11.04,  214.88], ["met5", 1628.86,  214.88],
    ["met5",   11.04,  242.08], ["met5", 1628.86,  242.08],
    ["met5",   11.04,  269.28], ["met5", 1628.86,  269.28],
    ["met5",   11.04,  296.48], ["met5", 1628.86,  296.48],
    ["met5",   11.04,  323.68], ["met5", 1628.86,  323.68],
    ["met5",   11.04,  350.88], ["met5", 1628.86,  350.88],
    ["met5",   11.04,  378.08], ["met5", 1628.86,  378.08],
    ["met5",   11.04,  405.28], ["met5", 1628.86,  405.28],
    ["met5",   11.04,  432.48], ["met5", 1628.86,  432.48],
    ["met5",   11.04,  459.68], ["met5", 1628.86,  459.68],
    ["met5",   11.04,  486.88], ["met5", 1628.86,  486.88],
    ["met5",   11.04,  514.08], ["met5", 1628.86,  514.08],
    ["met5",   11.04,  541.28], ["met5", 1628.86,  541.28],
    ["met5",   11.04,  568.48], ["met5", 1628.86,  568.48],
    ["met5",   11.04,  595.68], ["met5", 1628.86,  595.68],
    ["met5",   11.04,  622.88], ["met5", 1628.86,  622.88],
    ["met5",   11.04,  650.08], ["met5", 1628.86,  650.08],
    ["met5",   11.04,  677.28], ["met5", 1628.86,  677.28],
    ["met5",   11.04,  704.48], ["met5", 1628.86,  704.48],
    ["met5",   11.04,  731.68], ["met5", 1628.86,  731.68],
    ["met5",   11.04,  758.88], ["met5", 1628.86,  758.88],
    ["met5",   11.04,  786.08], ["met5", 1628.86,  786.08],
    ["met5",   11.04,  813.28], ["met5", 1628.86,  813.28],
    ["met5",   11.04,  840.48], ["met5", 1628.86,  840.48],
    ["met5",   11.04,  867.68], ["met5", 1628.86,  867.68],
    ["met5",   11.04,  894.88], ["met5", 1628.86,  894.88],
    ["met5",   11.04,  922.08], ["met5", 1628.86,  922.08],
    ["met5",   11.04,  949.28], ["met5", 1628.86,  949.28],
    ["met5",   11.04,  976.48], ["met5", 1628.86,  976.48],
    ["met5",   11.04, 1003.68], ["met5", 1628.86, 1003.68],
    ["met5",   11.04, 1030.88], ["met5", 1628.86, 1030.88],
    ["met5",   11.04, 1058.08], ["met5", 1628.86, 1058.08],
    ["met5",   11.04, 1085.28], ["met5", 1628.86, 1085.28],
    ["met5",   11.04, 1112.48], ["met5", 1628.86, 1112.48],
    ["met5",   11.04, 1139.68], ["met5", 1628.86, 1139.68],
    ["met5",   11.04, 1166.88], ["met5", 1628.86, 1166.88],
    ["met5",   11.04, 1194.08], ["met5", 1628.86, 1194.08],
    ["met5",   11.04, 1221.28], ["met5", 1628.86, 1221.28],
    ["met5",   11.04, 1248.48], ["met5", 1628.86, 1248.48],
    ["met5",   11.04, 1275.68], ["met5", 1628.86, 1275.68],
    ["met5",   11.04, 1302.88], ["met5", 1628.86, 1302.88],
    ["met5",   11.04, 1330.08], ["met5", 1628.86, 1330.08],
    ["met5",   11.04, 1357.28], ["met5", 1628.86, 1357.28],
    ["met5",   11.04, 1384.48], ["met5", 1628.86, 1384.48],
    ["met5",   11.04, 1411.68], ["met5", 1628.86, 1411.68],
    ["met5",   11.04, 1438.88], ["met5", 1628.86, 1438.88],
    ["met5",   11.04, 1466.08], ["met5", 1628.86, 1466.08],
    ["met5",   11.04, 1493.28], ["met5", 1628.86, 1493.28],
    ["met5",   11.04, 1520.48], ["met5", 1628.86, 1520.48],
    ["met5",   11.04, 1547.68], ["met5", 1628.86, 1547.68],
    ["met5",   11.04, 1574.88], ["met5", 1628.86, 1574.88],
    ["met5",   11.04, 1602.08], ["met5", 1628.86, 1602.08],
    ["met5",   11.04, 1629.28], ["met5", 1628.86, 1629.28],
    ["met5",   11.04, 1656.48], ["met5", 1628.86, 1656.48],
    ["met5",   11.04, 1683.68], ["met5", 1628.86, 1683.68],
    ["met5",   11.04, 1710.88], ["met5", 1628.86, 1710.88],
    ["met5",   11.04, 1738.08], ["met5", 1628.86, 1738.08],
    ["met5",   11.04, 1765.28], ["met5", 1628.86, 1765.28],
    ["met5",   11.04, 1792.48], ["met5", 1628.86, 1792.48],
    ["met5",   11.04, 1819.68], ["met5", 1628.86, 1819.68],
    ["met5",   11.04, 1846.88], ["met5", 1628.86, 1846.88],
    ["met5",   11.04, 1874.08], ["met5", 1628.86, 1874.08],
    ["met5",   11.04, 1901.28], ["met5", 1628.86, 1901.28],
    ["met5",   11.04, 1928.48], ["met5", 1628.86, 1928.48],
    ["met5",   11.04, 1955.68], ["met5", 1628.86, 1955.68],
    ["met5",   11.04, 1982.88], ["met5", 1628.86, 1982.88],
    ["met5",   11.04, 2010.08], ["met5", 1628.86, 2010.08],
    ["met5",   11.04, 2037.28], ["met5", 1628.86, 2037.28],
]
