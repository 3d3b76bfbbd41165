rtl/pdm_cordic.sv
rtl/pdm_solver_iteration.sv
rtl/pdm_solver_jones.sv
rtl/pdm_solver.sv
tests/unit/solver/tb_solver.sv
