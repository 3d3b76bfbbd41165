# Modes of the 1.125 GHz block (releases 1.0 to 2.0)
[[mode]]
name = "func"
sdc = ["constraints/curassow_pdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curassow_pdm_shift.sdc"]
