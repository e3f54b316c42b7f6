# ----------------------------------------------------------------------------
# common.tcl  Views, stage databases and guards of the flow
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "setting $name is not defined: run the flow through make"
    }
    return $::env($name)
}

# Steps that the place-and-route tool serves with commands of its own
source [setting PNR_HOOKS]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_views {} {
    read_layout_views
    read_timing_views
}

proc read_layout_views {} {
    set kit [setting KIT_DIR]
    set platform [setting PLATFORM_DIR]
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro [setting MACRO_MASTERS] {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_timing_views {} {
    set kit [setting KIT_DIR]
    set platform [setting PLATFORM_DIR]
    set corner [setting TIMING_CORNER]
    foreach library [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.{lib,lib.gz}]] {
        read_liberty $library
    }
    foreach macro [setting MACRO_MASTERS] {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Least area of a routing layer in um2, read from the technology LEF, since
# the database reports it in different units under different tools
proc layer_least_area {layer_name} {
    set channel [open [setting KIT_DIR]/lef/asap7_tech_1x_201209.lef r]
    set text [read $channel]
    close $channel
    if {![regexp "\nLAYER $layer_name\n(.*?)\nEND $layer_name\n" $text -> body]
        || ![regexp {\n\s*AREA\s+([0-9.]+)\s*;} $body -> area]} {
        error "no AREA of layer $layer_name in the technology LEF"
    }
    return $area
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
    read_timing_views
    read_db [setting FLOW_DIR]/$stage.odb
    apply_step_limits

    # A guard case damages the stage's input here, to show that it stops.
    if {[info exists ::env(GUARD_DAMAGE)] && $::env(GUARD_DAMAGE) ne ""} {
        source $::env(GUARD_DAMAGE)
    }
}

# Cells barred from the steps' choice, where the build sets them
proc apply_step_limits {} {
    set cells [setting DONT_USE_CELLS]
    if {[llength $cells] > 0} {
        set_dont_use $cells
        puts "step limits: [llength [get_lib_cells $cells]] cells barred ($cells)"
    }
}

proc save_stage {stage} {
    set dir [setting FLOW_DIR]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
    write_verilog $dir/$stage.v
}

proc set_layer_limits {} {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
    source [setting PLATFORM_DIR]/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Output of a command as text. The capture catches errors itself, so the
# command runs under catch and an error is raised again here.
proc capture {command} {
    set code [with_output_to_variable text [list catch $command ::capture_result]]
    if {$code != 0} {
        error $::capture_result
    }
    return $text
}

# A name in the SDC that matches nothing is only a warning to the timer, so
# every warning from reading it stops the flow.
proc read_constraints {} {
    set sdc [setting FLOW_SDC]
    set messages [capture [list read_sdc $sdc]]
    puts -nonewline $messages
    set faults [regexp -all -inline -line {^.*WARNING.*$} $messages]
    if {[llength $faults] > 0} {
        error "$sdc: [llength $faults] warnings, among them names that match nothing"
    }
}

proc write_report {path command} {
    set text [capture $command]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc check_constraints {} {
    set report [setting FLOW_DIR]/check_setup.rpt
    write_report $report {check_setup -verbose}
    set channel [open $report r]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_setup found gaps in the constraints ($report)"
    }
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

# A pin shape is on track when its center line lies on a track of its layer
# across the layer's preferred direction.
proc on_track {layer shape} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set tracks [$grid getGridY]
    } else {
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set tracks [$grid getGridX]
    }
    if {![info exists ::track_sets($layer)]} {
        foreach track $tracks { set ::track_sets($layer,$track) 1 }
        set ::track_sets($layer) 1
    }
    return [info exists ::track_sets($layer,$center)]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - $origin_x) % $step_x != 0
            || ([$box yMin] - $origin_y) % $step_y != 0} {
            lappend faults "$name is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                if {![on_track $layer $shape]} { incr off_track }
            }
        }
        if {$off_track > 0} {
            lappend faults "$name has $off_track pin shapes off the routing tracks"
        }
    }
    if {[llength $boxes] == 0} {
        lappend faults "the design holds no macro"
    }
    if {[llength $faults] > 0} {
        foreach fault $faults { puts "macro: $fault" }
        error "[llength $faults] illegal macro placements"
    }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} { continue }
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}
