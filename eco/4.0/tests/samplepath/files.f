rtl/pdm_ingress.sv
rtl/pdm_delay_buffer.sv
rtl/pdm_sram_256x256.sv
rtl/pdm_clock_gate.sv
rtl/pdm_coeff.sv
rtl/pdm_derotator.sv
tb/models/fakeram7_256x256.sv
tb/models/ICGx2_ASAP7_75t_R.v
tests/unit/samplepath/tb_samplepath.sv
