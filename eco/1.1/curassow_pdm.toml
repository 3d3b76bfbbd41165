# Release 1.1: the clip count, a functional ECO on the 1.0 layout
name = "curassow_pdm-1.1"
include = ["signoff/curassow_pdm.limits.toml", "signoff/curassow_pdm.common.toml", "signoff/curassow_pdm.modes.toml", "eco/1.1/frozen.toml"]
design = "build/eco/1.1/design.json"
patience = 3

[files]
synth = "build/eco/1.1/synth/curassow_pdm.v"
def = "build/eco/1.1/final/curassow_pdm.def"
gds = "build/eco/1.1/final/curassow_pdm.gds"

# TARGETS OF THE CHANGE
# The ECO adds cells and sweeps dead ones, and leaves every other cell of
# the 1.0 layout where it was and at its size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
