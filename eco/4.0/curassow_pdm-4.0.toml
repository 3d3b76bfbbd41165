# Release 4.0: the 1.125 GHz block with its delay buffer in two 256 x 256
# macros, laid out anew in the 2.0 outline
name = "curassow_pdm-4.0"
include = ["signoff/curassow_pdm-4.0.limits.toml", "signoff/curassow_pdm.common.toml", "eco/4.0/modes.toml"]
design = "build/eco/4.0/design.json"
patience = 3

[files]
synth = "build/eco/4.0/synth/curassow_pdm.v"
def = "build/eco/4.0/final/curassow_pdm.def"
gds = "build/eco/4.0/final/curassow_pdm.gds"

# DELAY BUFFER MACRO
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/4.0/src/tb/models/fakeram7_256x256.sv"]   # from the release's test patch

# SLOT OF RELEASE 2.0
[frozen]
start = "build/eco/2.0/final/curassow_pdm.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "release 4.0 is placed, clocked and routed anew around its two 256 x 256 delay macros, and keeps the outline, ports, pins and pin order of release 2.0, so that it takes the same place in the die"

# TARGET OF THE DERIVATIVE
# Release 2.0's 44.321 mW on the workload, less about two of the 2.9 mW that
# halving the delay buffer's macro clock events saves
[[goal]]
figure = "power_mw"
max = 42.3
