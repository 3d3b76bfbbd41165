# Modes of release 4.0: the 1.125 GHz block's, with the derates of the
# 256 x 256 macro
[[mode]]
name = "func"
sdc = ["eco/4.0/constraints/curassow_pdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/4.0/constraints/curassow_pdm_shift.sdc"]
