tests/unit/control/tb_control_port.sv
rtl/pdm_sync.sv
rtl/pdm_reset_sync.sv
rtl/pdm_reg_port.sv
rtl/pdm_regs.sv
