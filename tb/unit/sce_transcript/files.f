rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_transcript.sv
tb/unit/sce_transcript/sce_transcript_tb.sv
