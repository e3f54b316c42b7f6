# ----------------------------------------------------------------------------
# guard_open_outputs.sdc  Functional constraints without transcript outputs
# ----------------------------------------------------------------------------

source constraints/func.sdc

unset_output_delay -clock clk [get_ports tr_out_*]
