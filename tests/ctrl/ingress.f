rtl/svd_clock_gate.sv
rtl/svd_ingress.sv
tests/ctrl/tb_ingress.sv
