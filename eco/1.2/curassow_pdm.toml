# Release 1.2: read-and-clear of the clip count, a metal-only ECO on the 1.1 layout
name = "curassow_pdm-1.2"
include = ["signoff/curassow_pdm.limits.toml", "signoff/curassow_pdm.common.toml"]
design = "build/eco/1.2/design.json"
patience = 3
