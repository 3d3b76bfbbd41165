include = ["signoff/curassow_pdm.limits.toml", "signoff/curassow_pdm.common.toml", "signoff/curassow_pdm.modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/curassow_pdm.v"
def = "build/flow/final/curassow_pdm.def"
gds = "build/flow/final/curassow_pdm.gds"
