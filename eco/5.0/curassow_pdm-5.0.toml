# Release 5.0: release 4.0 with the moment and pilot windows in one 256 x 128
# macro and its area recovered, laid out anew in a smaller outline
name = "curassow_pdm-5.0"
include = ["signoff/curassow_pdm-5.0.limits.toml", "signoff/curassow_pdm.common.toml", "eco/4.0/modes.toml"]
design = "build/eco/5.0/design.json"
patience = 3

[files]
synth = "build/eco/5.0/synth/curassow_pdm.v"
def = "build/eco/5.0/final/curassow_pdm.def"
gds = "build/eco/5.0/final/curassow_pdm.gds"

# DELAY BUFFER MACRO
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/5.0/src/tb/models/fakeram7_256x256.sv"]   # from the 4.0 test patch

# PORTS OF RELEASE 4.0
[frozen]
start = "build/eco/4.0/final/curassow_pdm.def"
keep = ["ports", "pin_order"]
reason = "release 5.0 is laid out anew in a smaller outline and keeps the port names, edges and order along each edge of release 4.0, so that a parent sees the same block in a smaller slot"

# TARGET OF THE AREA RECOVERY
# Release 4.0's 40.73 mW on the workload, plus the window macro's extra clock
# events and the hold register, less one macro's leakage
[[goal]]
figure = "power_mw"
max = 41.0
