# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block, one corner a session
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set corner [setting VIEW_CORNER]
set dir    [setting VIEW_DIR]
set kit    [setting KIT_DIR]
file mkdir $dir

# One corner's Liberty and the macros' typical view
foreach library [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.{lib,lib.gz}]] {
    read_liberty $library
}
foreach macro [setting MACRO_MASTERS] {
    read_liberty [setting PLATFORM_DIR]/lib/NLDM/$macro.lib
}

read_db [setting FLOW_DIR]/final.odb
source [setting PLATFORM_DIR]/setRC.tcl

# Constraints of the mode without the driving cell, on a built tree
set mode [setting VIEW_MODE]
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc [dict get [setting FLOW_MODES] $mode]
set_propagated_clock [all_clocks]
read_spef [setting FLOW_DIR]/final.spef

write_sdc $dir/moguer_sce_$mode.sdc

# Timing models, the abstract and the netlist come from the functional
# constraints; the abstract and netlist are the same at every corner.
if {$mode eq "func"} {
    write_timing_model -library_name moguer_sce_$corner -cell_name moguer_sce $dir/moguer_sce_$corner.lib
    if {$corner eq [setting TIMING_CORNER]} {
        write_abstract_lef -bloat_occupied_layers $dir/moguer_sce.lef
        write_verilog $dir/moguer_sce.v
        file copy -force [setting FLOW_DIR]/final.spef $dir/moguer_sce.spef
        file copy -force [setting FLOW_DIR]/final.gds  $dir/moguer_sce.gds
    }
}
