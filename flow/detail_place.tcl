# ----------------------------------------------------------------------------
# detail_place.tcl  Electrical and timing repair, legal placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage [setting PREVIOUS_STAGE]
read_constraints
check_constraints
set_layer_limits

proc report_slack {step} {
    puts [format "slack after %s: worst %.1f ps, total %.1f ps" \
        $step [worst_slack -max] [total_negative_slack -max]]
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Sign-off wants a buffer between every port that switches and its logic.
# The port buffers leave out inputs under case analysis, so the scan enable,
# which switches in shift, gets its own.
buffer_ports -buffer_cell [setting PORT_BUFFER]
insert_buffer -net [setting SCAN_ENABLE] -buffer_cell [setting PORT_BUFFER] \
    -buffer_name scan_enable_port -net_name scan_enable_port

estimate_parasitics -placement
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
detailed_placement
estimate_parasitics -placement
report_slack repair_design

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin [setting REPAIR_SETUP_MARGIN]
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports [setting FLOW_DIR]
estimate_parasitics -placement
report_slack repair_timing

report_design_area
write_report $reports/placed_endpoints.rpt [list report_checks -path_delay max \
    -group_path_count [setting REPORT_PATHS] -endpoint_path_count 1 -sort_by_slack -format end]
write_report $reports/placed_setup.rpt [list report_checks -path_delay max \
    -group_path_count [setting REPORT_PATHS] -sort_by_slack -fields {slew cap fanout} -digits 1]
write_report $reports/placed_electrical.rpt \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_report $reports/placed_cells.rpt {report_cell_usage}

save_stage [setting STAGE]
