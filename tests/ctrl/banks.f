rtl/svd_clock_gate.sv
rtl/svd_sram_256x128.sv
rtl/svd_sram_256x64.sv
rtl/model/fakeram_256x128.v
rtl/model/fakeram_256x64.v
rtl/svd_banks.sv
tests/ctrl/tb_banks.sv
