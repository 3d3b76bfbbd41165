# Macros, crossings, scan and allowed structure of every release; the
# modes stand in a file of each clock grade

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cfg_request", "u_reg_port.core_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.acc_write", "u_reg_port.acc_addr", "u_reg_port.acc_wdata", "u_reg_port.core_rdata"]
reason = "transfer fields held in cfg_clk flops and read data held in core_clk flops, stable while the synchronized request or acknowledge selects them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits of every writable register"
