# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage from its DEF
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so vias would count as
# shorts. They take the platform's values from its RC settings, which are
# in kilohms.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl r]
set cuts 0
foreach line [split [read $platform_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $platform_rc
if {$cuts == 0} {
    error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
