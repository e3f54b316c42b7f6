build/lowpower/src/tb/models/fakeram_256x128.sv
build/lowpower/src/tb/models/fakeram7_256x32.sv
build/lowpower/src/tb/models/fakeram7_64x256.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build/lowpower/checks/unit/cell_aliases.v
build/lowpower/src/rtl/sce_macro_clock_gate.sv
build/lowpower/src/rtl/sce_sram_256x128.sv
build/lowpower/src/rtl/sce_sram_256x32.sv
build/lowpower/src/rtl/sce_sram_64x256.sv
tb/unit/sce_sram_gated/sce_sram_gated_tb.sv
