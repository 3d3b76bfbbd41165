rtl/pdm_ingress.sv
rtl/pdm_delay_buffer.sv
rtl/pdm_sram_256x128.sv
rtl/pdm_coeff.sv
rtl/pdm_derotator.sv
tb/models/fakeram_256x128.sv
tests/unit/samplepath/tb_samplepath.sv
