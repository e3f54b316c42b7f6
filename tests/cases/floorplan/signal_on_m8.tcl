# ----------------------------------------------------------------------------
# signal_on_m8.tcl  Signal routing allowed up to the power layer M8
# ----------------------------------------------------------------------------
# fails: layers

set ::env(MAX_ROUTING_LAYER) M8
