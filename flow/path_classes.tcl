# ----------------------------------------------------------------------------
# path_classes.tcl  Worst setup path of each class of late paths
# ----------------------------------------------------------------------------

# The classes that bind the core period (setting PATH_CLASSES): name, then
# the start and the end, each a port pattern, an instance pattern, "macros"
# for the SRAM macros or "*" for any. A class that matches no path stops
# the report, so a renamed register cannot drop a class unseen.

source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
load_stage_scenes [setting PATH_CLASSES_STAGE]
set_layer_limits
read_spef [setting PATH_CLASSES_SPEF]

proc class_objects {pattern} {
    if {$pattern eq "*"} { return {} }
    if {$pattern eq "macros"} {
        set cells [get_cells -filter "ref_name =~ fakeram*" *]
    } else {
        set cells [concat [get_ports -quiet $pattern] [get_cells -quiet $pattern]]
    }
    if {[llength $cells] == 0} {
        error "path classes: $pattern matches nothing"
    }
    return $cells
}

set scene [setting SETUP_SCENE]
set rows [list [format "%-22s %9s  %-44s %s" Class "Slack ps" Start End]]
foreach {name from to} [setting PATH_CLASSES] {
    set command [list report_checks -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack \
        -endpoint_path_count 1 -format json]
    if {$from ne "*"} { lappend command -from [class_objects $from] }
    if {$to ne "*"} { lappend command -to [class_objects $to] }
    set text [capture $command]
    if {![regexp {"startpoint": "([^"]+)"} $text -> start]
        || ![regexp {"endpoint": "([^"]+)"} $text -> end]
        || ![regexp {"slack": ([-0-9.eE+]+)} $text -> slack]} {
        error "path classes: no path for $name"
    }
    lappend rows [format "%-22s %9s  %-44s %s" $name [ps [expr {$slack * 1e12}]] $start $end]
}
set channel [open [setting PATH_CLASSES_REPORT] w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
