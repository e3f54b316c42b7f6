build/wide/src/tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x256.sv
build/wide/src/rtl/sce_sram_256x256.sv
build/wide/src/rtl/sce_fold_buffer.sv
tb/unit/sce_fold_buffer_wide/sce_fold_buffer_wide_tb.sv
