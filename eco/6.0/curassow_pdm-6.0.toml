# Release 6.0: release 5.0 for a tall slot, 1:1.5 with the long axis south
# to north, samples in at the north edge and out at the south edge
name = "curassow_pdm-6.0"
include = ["signoff/curassow_pdm-6.0.limits.toml", "signoff/curassow_pdm.common.toml", "eco/4.0/modes.toml"]
design = "build/eco/6.0/design.json"
patience = 3

[files]
synth = "build/eco/6.0/synth/curassow_pdm.v"
def = "build/eco/6.0/final/curassow_pdm.def"
gds = "build/eco/6.0/final/curassow_pdm.gds"

# DELAY BUFFER MACRO
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/6.0/src/tb/models/fakeram7_256x256.sv"]   # from the 4.0 test patch

# PORTS OF RELEASE 5.0
[frozen]
start = "build/eco/5.0/final/curassow_pdm.def"
keep = ["ports"]
reason = "release 6.0 keeps the port names and directions of release 5.0; its pins are turned a quarter clockwise with the block, so their edges change and the 6.0 floorplan check holds each pin's edge and rank against 5.0's final layout under that turn"

# TARGET OF THE TALL SLOT
# Release 5.0's goal; the tall slot moves the delay macros' writes and
# reads about 100 um from the ingress and the derotator.
[[goal]]
figure = "power_mw"
max = 41.0
