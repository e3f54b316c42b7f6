rtl/sce_sram_256x128.sv
tb/models/fakeram_256x128.sv
rtl/sce_fold_buffer.sv
tb/unit/sce_fold_buffer/sce_fold_buffer_tb.sv
