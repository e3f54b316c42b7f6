rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_cmd_handshake.sv
tb/unit/sce_cmd_handshake/sce_cmd_handshake_tb.sv
