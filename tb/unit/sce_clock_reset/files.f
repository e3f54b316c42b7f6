rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_clock_gate.sv
rtl/sce_clock_mux.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/unit/sce_clock_reset/sce_clock_reset_tb.sv
