rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_load_unit.sv
tb/unit/sce_load_unit/sce_load_unit_tb.sv
