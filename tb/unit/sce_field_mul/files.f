rtl/sce_pkg.sv
rtl/sce_field_mul.sv
tb/unit/sce_field_mul/sce_field_mul_tb.sv
