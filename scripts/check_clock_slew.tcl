# ----------------------------------------------------------------------------
# check_clock_slew.tcl  Clock slew at every clock pin, corner and mode
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

set limit_ps [setting CLOCK_SLEW_LIMIT_PS]
set stage_db $::env(CLOCK_SLEW_DB)
set spef $::env(CLOCK_SLEW_SPEF)
set report_file $::env(CLOCK_SLEW_REPORT)
foreach file [list $stage_db $spef] {
    if {![file exists $file]} {
        error "clock slew check: $file does not exist"
    }
}

# ----------------------------------------------------------------------------
# Layout and scenes
# ----------------------------------------------------------------------------

# One corner a session, since a pin's slew is read over every scene that
# is loaded; both modes at that corner
set corner $::env(CLOCK_SLEW_CORNER)
set ::clock_tree_built 1
set kit [setting KIT_DIR]
set ::corner_libraries($corner) [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.{lib,lib.gz}]]
foreach library $::corner_libraries($corner) {
    read_liberty $library
}
set ::macro_libraries {}
foreach macro [setting MACRO_MASTERS] {
    lappend ::macro_libraries [setting PLATFORM_DIR]/lib/NLDM/$macro.lib
    read_liberty [setting PLATFORM_DIR]/lib/NLDM/$macro.lib
}
read_db $stage_db
apply_step_limits
foreach {mode sdc} [setting FLOW_MODES] {
    set_mode $mode
}
foreach {mode sdc} [setting FLOW_MODES] {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [concat $::corner_libraries($corner) $::macro_libraries]
}
read_mode_constraints
set_layer_limits
read_spef $spef

# A test case damages the layout here, and must fail the check.
if {[info exists ::env(CLOCK_SLEW_CASE)] && $::env(CLOCK_SLEW_CASE) ne ""} {
    puts "clock slew check: case $::env(CLOCK_SLEW_CASE)"
    source $::env(CLOCK_SLEW_CASE)
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Sinks: registers, macros and gates. The tree's own buffers and the
# clock mux are reported apart, not judged.
set block [ord::get_db_block]
set macro_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/[setting MACRO_CLOCK_PIN]]
    } elseif {[string match ICG* $master]} {
        lappend gate_pins [get_pins [$inst getName]/CLK]
    }
}
set register_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {[lsearch -exact [concat $macro_pins $gate_pins] $pin] < 0} {
        lappend register_pins $pin
    }
}

set failures {}
proc worst_of {pins limit kind} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        if {[get_property $pin clocks] eq ""} {
            lappend ::failures "[get_full_name $pin] carries no clock"
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} { lappend ::failures [format "%s %s %.1f ps" $kind [get_full_name $pin] $slew] }
        }
    }
    return [list [llength $pins] $over $worst $worst_pin]
}

set rows {}
foreach {kind pins} [list registers $register_pins macros $macro_pins gates $gate_pins] {
    lassign [worst_of $pins $limit_ps $kind] count over worst worst_pin
    lappend rows [format "%-10s %6d %5d %8.1f  %s" $kind $count $over $worst $worst_pin]
    if {$count == 0 && $kind ne "gates"} {
        lappend failures "no $kind clock pins"
    }
}
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin clocks] ne ""
        && ![get_property $pin is_register_clock]} {
        lappend tree_pins $pin
    }
}
lassign [worst_of $tree_pins "" tree] count over worst worst_pin
lappend rows [format "%-10s %6d %5s %8.1f  %s" "tree" $count "--" $worst $worst_pin]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set lines [list "clock slew check: $corner, modes [dict keys [setting FLOW_MODES]], limit $limit_ps ps" \
    [format "%-10s %6s %5s %8s  %s" Pins Count Over Worst "Worst pin"]]
set lines [concat $lines $rows]
foreach failure $failures {
    lappend lines "clock slew check: fault $failure"
}
if {[llength $failures] > 0} {
    lappend lines "clock slew check: FAIL"
} else {
    lappend lines "clock slew check: PASS"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} {
    exit 1
}
