# Modes of the 1.25 GHz speed grade
[[mode]]
name = "func"
sdc = ["eco/3.0/constraints/curassow_pdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/3.0/constraints/curassow_pdm_shift.sdc"]
