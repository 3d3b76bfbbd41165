tests/unit/control/tb_control_cells.sv
rtl/pdm_sync.sv
rtl/pdm_reset_sync.sv
rtl/pdm_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_R.v
