# Release 1.2: read-and-clear of the clip count, a metal-only ECO on the 1.1 layout
name = "curassow_pdm-1.2"
include = ["signoff/curassow_pdm.limits.toml", "signoff/curassow_pdm.common.toml", "signoff/curassow_pdm.modes.toml", "eco/1.2/frozen.toml"]
design = "build/eco/1.2/design.json"
patience = 3

[files]
synth = "build/eco/1.2/synth/curassow_pdm.v"
def = "build/eco/1.2/final/curassow_pdm.def"
gds = "build/eco/1.2/final/curassow_pdm.gds"

# TARGETS OF THE CHANGE
# The change is wired on spares in the metal layers: no cell of the 1.1
# layout comes, goes, moves or changes its size.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
