# ----------------------------------------------------------------------------
# scenes.tcl  Corners, modes and figures of the later stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Every corner's Liberty is read once, and each scene picks its own files.
proc read_corner_views {} {
    set kit [setting KIT_DIR]
    set platform [setting PLATFORM_DIR]
    foreach corner [setting FLOW_CORNERS] {
        set ::corner_libraries($corner) [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.{lib,lib.gz}]]
        foreach library $::corner_libraries($corner) {
            read_liberty $library
        }
    }

    # The macros have a typical view only, which serves every corner.
    set ::macro_libraries {}
    foreach macro [setting MACRO_MASTERS] {
        lappend ::macro_libraries $platform/lib/NLDM/$macro.lib
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Warnings stop the flow as in read_constraints, with two exceptions. Every
# read of a mode with several scenes notes that (STA-1556), and the fast
# corner's XNOR2 and XOR2 views hold an arc group that the slow ones lack,
# which the timer skips when the SDC first updates timing (STA-1122).
proc read_mode_constraints {} {
    foreach {mode sdc} [setting FLOW_MODES] {
        set messages [capture [list read_sdc -mode $mode $sdc]]
        puts -nonewline $messages
        set faults [regexp -all -inline -line {^.*WARNING.*$} $messages]
        set faults [lsearch -all -inline -not $faults {*STA-1556*}]
        set faults [lsearch -all -inline -not $faults {*STA-1122*}]
        if {[llength $faults] > 0} {
            error "$sdc: [llength $faults] warnings, among them names that match nothing"
        }
    }
}

# check_setup, with the arc note above left out
proc check_scene_constraints {stage} {
    set report [setting FLOW_DIR]/${stage}_check_setup.rpt
    write_report $report {check_setup -verbose}
    set channel [open $report r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set gaps [lsearch -all -inline -not $lines {*STA-1122*}]
    if {[llength $gaps] > 0} {
        puts [join $gaps \n]
        error "check_setup found gaps in the constraints ($report)"
    }
}

proc define_corner_scenes {} {
    foreach {scene mode corner} [setting FLOW_SCENES] {
        define_scene $scene -mode $mode -liberty [concat $::corner_libraries($corner) $::macro_libraries]
    }
    set_scene [setting SETUP_SCENE]
}

# A stage after the tree sets ::clock_tree_built first, so that the SDC
# propagates the clocks and counts port budgets from the mean arrival at the
# registers.
proc load_stage_scenes {stage} {
    read_corner_views
    read_db [setting FLOW_DIR]/$stage.odb
    apply_step_limits
    if {[info exists ::env(GUARD_DAMAGE)] && $::env(GUARD_DAMAGE) ne ""} {
        source $::env(GUARD_DAMAGE)
    }
    foreach {mode sdc} [setting FLOW_MODES] {
        set_mode $mode
    }
    define_corner_scenes
    read_mode_constraints
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

proc figure {name value} {
    lappend ::stage_figures [format "%-34s %s" $name $value]
}

proc ps {value} {
    return [format %.1f $value]
}

# Registers that meet the ports of a clock's interfaces, by instance name
proc port_registers {ports scene} {
    set names {}
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs] > 0} {
        set text [capture [list report_checks -from $inputs -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -format json]]
        foreach {match pin} [regexp -all -inline {"endpoint": "([^"]+)"} $text] {
            lappend names [string range $pin 0 [string last / $pin]-1]
        }
    }
    if {[llength $outputs] > 0} {
        set text [capture [list report_checks -to $outputs -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 8 -unique_paths_to_endpoint -format json]]
        foreach {match pin} [regexp -all -inline {"startpoint": "([^"]+)"} $text] {
            lappend names [string range $pin 0 [string last / $pin]-1]
        }
    }
    return [lsort -unique $names]
}

# Clock arrivals are those of the sign-off command's constraint procedures, midway between early and late at
# the rising-edge registers, so that derates do not count as skew.
proc clock_figures {clock ports} {
    set arrivals [::clock_arrival::sinks $clock]
    foreach scene [setting REPORT_SCENES] {
        if {![dict exists $arrivals $scene]} { continue }
        set latency {}
        set macros {}
        dict for {pin time} [dict get $arrivals $scene] {
            set inst [get_property $pin instance]
            if {[get_property $inst ref_name] in [setting MACRO_MASTERS]} {
                lappend macros $time
            } else {
                dict set latency [get_full_name $inst] $time
            }
        }
        set times [dict values $latency]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        figure "${clock}_insertion_${scene}_ps" "[ps $low] to [ps $high], mean [ps $mean]"
        figure "${clock}_skew_${scene}_ps" [ps [expr {$high - $low}]]
        if {[llength $macros] > 0} {
            set early [expr {[tcl::mathfunc::min {*}$macros] - $mean}]
            set late [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
            figure "${clock}_macros_${scene}_ps" "[ps $early] to [ps $late] from the mean"
        }

        set worst 0.0
        set worst_name none
        foreach name [port_registers $ports $scene] {
            if {![dict exists $latency $name]} { continue }
            set off [expr {abs([dict get $latency $name] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_name $name
            }
        }
        figure "${clock}_port_skew_${scene}_ps" "[ps $worst] ($worst_name)"
    }
}

proc clock_slew_figure {scene} {
    set_scene $scene
    set worst 0.0
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
        if {[get_property [get_property $pin instance] ref_name] in [setting MACRO_MASTERS]} { continue }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    set_scene [setting SETUP_SCENE]
    figure "clock_slew_max_${scene}_ps" [ps $worst]
}

# Overflow as the router states it (GRT-9010) and the crowded gcell edges
# of its congestion report, against the adjusted capacity
proc route_figures {messages report} {
    if {[regexp -line {GRT-9010\] (.*)$} $messages -> summary]} {
        set ::route_summary $summary
    } else {
        set ::route_summary "no gcell edge over the adjusted capacity"
    }
    set ::route_hot {}
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set worst 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        set over [expr {$usage - $capacity}]
        if {$over > $worst} { set worst $over }
    }
    set ::route_hot "[regexp -all {violation type} $text] edges, worst $worst tracks over"
}

proc violation_count {report} {
    set channel [open $report r]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Buffers, depth and widest net of the scan enable's tree
proc walk_enable {net depth} {
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        incr fanout
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr ::enable_sinks
            continue
        }
        incr ::enable_buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk_enable [$output getNet] [expr {$depth + 1}]
            }
        }
    }
    set ::enable_fanout [expr {max($::enable_fanout, $fanout)}]
    set ::enable_depth [expr {max($::enable_depth, $depth)}]
}

proc enable_tree_figure {} {
    set ::enable_sinks 0
    set ::enable_buffers 0
    set ::enable_fanout 0
    set ::enable_depth 0
    walk_enable [[[ord::get_db_block] findBTerm [setting SCAN_ENABLE]] getNet] 0
    figure "scan_enable_tree" "$::enable_sinks pins, $::enable_buffers buffers, $::enable_depth levels, widest net $::enable_fanout"
}

# Worst setup path of each port group in the setup scene, as a table
proc report_port_paths {path} {
    set scene [setting SETUP_SCENE]
    set rows [list [format "%-16s %-4s %-28s %-72s %9s" Group Side Start End "Slack ps"]]
    foreach {name direction ports} [setting PORT_PATHS] {
        set matched [get_ports $ports]
        if {[llength $matched] == 0} {
            error "port paths: $name matches no port"
        }
        set text [capture [list report_checks -path_delay max -$direction $matched -scenes $scene \
            -group_path_count 1 -endpoint_path_count 1 -format json]]
        if {![regexp {"startpoint": "([^"]+)"} $text -> start]
            || ![regexp {"endpoint": "([^"]+)"} $text -> end]
            || ![regexp {"slack": ([-0-9.eE+]+)} $text -> slack]} {
            error "port paths: no path $direction $name"
        }
        set slack [ps [expr {$slack * 1e12}]]
        lappend rows [format "%-16s %-4s %-28s %-72s %9s" $name $direction $start $end $slack]
        figure "port_setup_${name}_ps" $slack
    }
    set channel [open $path w]
    puts $channel [join $rows \n]
    close $channel
}

# Figures, worst paths and clock reports of a stage, in FLOW_DIR
proc report_stage {stage} {
    set dir [setting FLOW_DIR]
    set setup [setting SETUP_SCENE]
    set ::stage_figures {}

    foreach {scene mode corner} [setting FLOW_SCENES] {
        figure "setup_wns_${scene}_ps" [ps [worst_slack -max -scene $scene]]
        figure "setup_tns_${scene}_ps" [ps [total_negative_slack -max -scene $scene]]
        figure "hold_wns_${scene}_ps" [ps [worst_slack -min -scene $scene]]
        figure "hold_tns_${scene}_ps" [ps [total_negative_slack -min -scene $scene]]
    }
    foreach {clock ports} [setting CLOCK_PORTS] {
        clock_figures $clock $ports
    }
    clock_slew_figure [setting TYPICAL_SCENE]
    report_port_paths $dir/${stage}_ports.rpt

    enable_tree_figure

    set block [ord::get_db_block]
    set counts [dict create cells 0 taps 0 fillers 0 clock_buffers 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match TAPCELL* $name]} {
            dict incr counts taps
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fillers
        } else {
            dict incr counts cells
            if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
        }
    }
    dict for {kind count} $counts {
        figure "count_$kind" $count
    }
    if {[info exists ::route_violations]} {
        figure "route_violations" $::route_violations
    }
    if {[info exists ::route_summary]} {
        figure "route_overflow" $::route_summary
        figure "route_congestion" $::route_hot
    }
    regexp {area (\S+) um\^2 (\S+)% utilization} [capture report_design_area] -> area utilization
    figure "design_area_um2" $area
    figure "utilization_pct" $utilization

    set channel [open $dir/$stage.figures w]
    puts $channel [join $::stage_figures \n]
    close $channel
    puts [join $::stage_figures \n]

    write_report $dir/${stage}_setup.rpt [list report_checks -path_delay max -scenes $setup \
        -group_path_count [setting REPORT_PATHS] -fields {slew cap fanout} -digits 1]
    write_report $dir/${stage}_hold.rpt [list report_checks -path_delay min -scenes [setting HOLD_SCENES] \
        -group_path_count [setting REPORT_PATHS] -digits 1]
    write_report $dir/${stage}_electrical.rpt [list report_check_types -max_slew -max_capacitance \
        -max_fanout -violators]
    write_report $dir/${stage}_clocks.rpt [list report_clock_skew -scenes [setting REPORT_SCENES]]
    set channel [open $dir/${stage}_clocks.rpt a]
    puts $channel [capture [list report_clock_latency -scenes [setting REPORT_SCENES]]]
    close $channel
}
