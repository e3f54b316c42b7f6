rtl/sce_pkg.sv
rtl/sce_field_mul.sv
rtl/sce_mul_array.sv
tb/unit/sce_mul_array/sce_mul_array_tb.sv
