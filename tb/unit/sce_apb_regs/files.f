rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_cmd_handshake.sv
rtl/sce_apb_regs.sv
tb/unit/sce_apb_regs/sce_apb_regs_tb.sv
