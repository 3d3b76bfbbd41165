include = "signoff/curassow_pdm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/curassow_pdm.v"
def = "build/flow/final/curassow_pdm.def"
gds = "build/flow/final/curassow_pdm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/curassow_pdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curassow_pdm_shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins reach their domains directly through the scan_mode bypass"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
