# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the block on the approved cells
# ----------------------------------------------------------------------------

if {[llength $argv] != 5} {
    puts stderr "usage: gatesyn tools/synth.tcl DESIGN_JSON KIT_DIR PLATFORM_DIR SDC OUT_DIR"
    exit 2
}
lassign $argv design_json kit_dir platform_dir sdc out_dir

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

set channel [open $design_json r]
set design [read $channel]
close $channel

# design.json is read by pattern, as the interpreter has no JSON package
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    lmap {- value} [regexp -all -inline {"([^"]*)"} $body] { set value }
}
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
    puts stderr "synth.tcl: $design_json names no top"
    exit 1
}
set sources  [json_strings $design files]
set includes [json_strings $design inc]
set macros   [json_strings $design macros]
set resets   [lmap {- port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"\s*,\s*"active"} $design] { set port }]
if {![llength $sources]} {
    puts stderr "synth.tcl: $design_json lists no files"
    exit 1
}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# All three flavours are offered and chosen by slack. LVT holds the flops,
# SLVT serves the late paths and RVT saves leakage where time is left. The
# macros come last, since the first file sets the units.
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach path [glob -nocomplain -directory $kit_dir/lib asap7sc7p5t_${group}_${vt}_SS_*] {
            read_liberty $path
        }
    }
}
foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}

# Flops without a scan twin, latches and scan flops stay out, so the layout can
# swap every flop for an SDFH of the same clock edge. Flops are LVT only, for
# their clock-to-output time. Clock gates are not inferred without a setting.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_ASAP7_75t_R DHL* DLL* SDF*}

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------

set options {}
foreach include $includes {
    lappend options -include $include
}
read_rtl -top $top {*}$options {*}$sources

set_reset_inputs $resets

# Registers keep their names, values and polarity, so register-by-register
# comparisons with the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival at sign-off, so
# ports and registers share one edge here instead of an estimated tree.
set_clock_latency 0 [all_clocks]

# Clock gates placed in the RTL stay, also one that is always enabled
set placed_gates [lmap cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set cell
}]
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist aims 12 % under the period, near what the estimate can reach,
# so the layout keeps about 100 ps for wires, the tree and scan. The
# estimate also takes the constraints' 5 % late derate, which it would
# otherwise leave out.
set_layout_estimate -figures {aim 0.88 derate 0.05}

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.synth.v

report_results                       > $out_dir/results.rpt
report_estimate -path_count 4        > $out_dir/estimate.rpt
report_checks -group_path_count 20   > $out_dir/paths.rpt
report_checks -group_path_count 200 -format end > $out_dir/endpoints.rpt
report_cell_usage                    > $out_dir/cells.rpt
report_check_types                   > $out_dir/design_rules.rpt
report_memories                      > $out_dir/memories.rpt
report_self_check                    > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
