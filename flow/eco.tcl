# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed, extracted design
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
load_stage_scenes [setting PREVIOUS_STAGE]
set_layer_limits
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_TRUNK_LAYERS]

set dir [setting FLOW_DIR]
set stage [setting STAGE]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed stage
# ----------------------------------------------------------------------------

# The router's own extraction reads the wide trunk wires of the clock tree
# about a fifth lighter in resistance than the sign-off extraction does,
# which hid up to 14 ps of skew between leaves at FF. The repair here times
# the parasitics of the open extractor, which match sign-off's.
read_spef $dir/[setting PREVIOUS_STAGE].spef
report_stage ${stage}_before

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# The tree was balanced on the router's parasitics, under which the wide
# trunk wires are light, so the branch behind the datapath clock gate ends
# up to 90 ps later than the free branches on the sign-off extraction.
# Each subtree whose registers are all early is delayed by a chain of
# buffers before its root until its mean arrival nears the clock's mean.
# The mean moves with each chain, so the walk is repeated.
proc clock_subtrees {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set subtrees {}
    set times {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $::sink_arrival $name]} {
            lappend times [dict get $::sink_arrival $name]
            continue
        }
        set inst [get_property $load instance]
        if {![regexp {^(BUF|INV|ICG)} [get_property $inst ref_name]]} { continue }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            lassign [clock_subtrees [get_full_name $output]] below below_times
            set subtrees [concat $subtrees $below]
            if {[llength $below_times] > 0} {
                lappend subtrees [list $name $below_times]
            }
            set times [concat $times $below_times]
        }
    }
    return [list $subtrees $times]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_arrivals {clock scene} {
    set ::sink_arrival {}
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] $scene] {
        if {[get_property [get_property $pin instance] ref_name] in [setting MACRO_MASTERS]} { continue }
        dict set ::sink_arrival [get_full_name $pin] $time
    }
}

proc balance_clock {clock root} {
    set scene [setting SETUP_SCENE]
    set cell [setting ECO_CLOCK_DELAY_CELL]
    set aim [setting ECO_CLOCK_AIM]
    for {set round 1} {$round <= [setting ECO_CLOCK_ROUNDS]} {incr round} {
        sink_arrivals $clock $scene
        lassign [clock_subtrees $root] subtrees times
        set clock_mean [mean $times]
        set count [llength $times]

        # The largest subtree whose mean arrival is early by more than the
        # limit; it is brought to the aim below the mean that results.
        set chosen ""
        foreach subtree $subtrees {
            lassign $subtree pin below
            if {[llength $below] < [setting ECO_CLOCK_LEAST_REGISTERS]} { continue }
            if {[mean $below] > $clock_mean - [setting ECO_CLOCK_LIMIT]} { continue }
            if {$chosen eq "" || [llength $below] > [llength [lindex $chosen 1]]} {
                set chosen $subtree
            }
        }
        if {$chosen eq ""} {
            puts [format "clock balance: %s round %d, mean %.1f ps, no subtree early by %s ps" \
                $clock $round $clock_mean [setting ECO_CLOCK_LIMIT]]
            return
        }
        lassign $chosen pin below
        set share [expr {[llength $below] / double($count)}]
        set wanted [expr {($clock_mean - [mean $below] - $aim) / (1.0 - $share)}]

        # Buffers go in one at a time, each timed, until the root of the
        # subtree is late by the delay wanted.
        set start [get_property [get_pins $pin] arrival_max_rise]
        set added 0
        while {[get_property [get_pins $pin] arrival_max_rise] - $start < $wanted && $added < 8} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_clock_delay -net_name eco_clock_delay
            incr added
        }
        puts [format "clock balance: %s round %d, mean %.1f ps, %s with %d registers at mean %.1f ps delayed %.1f ps by %d buffers" \
            $clock $round $clock_mean $pin [llength $below] [mean $below] \
            [expr {[get_property [get_pins $pin] arrival_max_rise] - $start}] $added]
    }
}

set_scene [setting SETUP_SCENE]
foreach {clock root} [setting ECO_CLOCK_ROOTS] {
    balance_clock $clock $root
}
report_stage ${stage}_balanced

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}

global_route -start_incremental
eco_repair_setup [setting ECO_SETUP_MARGIN]
eco_repair_hold [setting ECO_HOLD_MARGIN] [setting ECO_SETUP_MARGIN]

# Only the new and resized cells move, so that the wires of the rest stay.
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set messages [capture {global_route -end_incremental}]
puts -nonewline $messages

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

detailed_route -output_drc $dir/${stage}_drc.rpt -verbose 1
set ::route_violations [violation_count $dir/${stage}_drc.rpt]
if {$::route_violations > 0} {
    error "$::route_violations routing violations after the repair ($dir/${stage}_drc.rpt)"
}
set faults [count_wiring_faults]
if {$faults > 0} {
    error "$faults wiring faults after the repair: opens, dead ends or rings"
}

connect_supplies
check_supply_pins

save_stage $stage

# The new nets are timed on their global routes here; the next stage reads
# the extraction of this layout.
report_stage $stage
