# Release 3.0: the 1.25 GHz speed grade, laid out anew in the 2.0 outline
name = "curassow_pdm-3.0"
include = ["signoff/curassow_pdm-3.0.limits.toml", "signoff/curassow_pdm.common.toml", "eco/3.0/modes.toml"]
design = "build/eco/3.0/design.json"
patience = 3

[files]
synth = "build/eco/3.0/synth/curassow_pdm.v"
def = "build/eco/3.0/final/curassow_pdm.def"
gds = "build/eco/3.0/final/curassow_pdm.gds"

# SLOT OF RELEASE 2.0
[frozen]
start = "build/eco/2.0/final/curassow_pdm.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "release 3.0 is placed, clocked and routed anew for the 800 ps period, and keeps the outline, ports, pins and pin order of release 2.0, so that it takes the same place in the die"

# TARGET OF THE SPEED GRADE
# Release 1.2's 57.149 mW, on the workload at 1.25 GHz
[[goal]]
figure = "power_mw"
max = 57.1
