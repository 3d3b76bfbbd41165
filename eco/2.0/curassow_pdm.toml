# Release 2.0: the low-power revision, laid out anew in the 1.2 outline
name = "curassow_pdm-2.0"
include = ["signoff/curassow_pdm.limits.toml", "signoff/curassow_pdm.common.toml", "signoff/curassow_pdm.modes.toml"]
design = "build/eco/2.0/design.json"
patience = 3

[files]
synth = "build/eco/2.0/synth/curassow_pdm.v"
def = "build/eco/2.0/final/curassow_pdm.def"
gds = "build/eco/2.0/final/curassow_pdm.gds"

# SLOT OF RELEASE 1.2
[frozen]
start = "build/eco/1.2/final/curassow_pdm.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "release 2.0 is placed, clocked and routed anew for power, and keeps the outline, ports, pins and pin order of release 1.2, so that it takes the same place in the die"

# TARGET OF THE REVISION
# At least 10% below release 1.2's 57.149 mW on the workload
[[goal]]
figure = "power_mw"
max = 51.4
