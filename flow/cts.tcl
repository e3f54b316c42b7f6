# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clocks and repair behind them
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scenes.tcl

load_stage_scenes [setting PREVIOUS_STAGE]
check_scene_constraints [setting STAGE]
set_layer_limits

# The platform prices clock wires at 51 ohm/um, far above the layers that
# the tree is routed on, which makes the tree deeper than it needs to be.
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. Their clock pins come off here and go onto register leaves
# once the trees stand. Where each macro has its own gate, the gate stays on
# its clock, fixed beside the macro, and the tree builder takes its clock
# pin as a sink like a register's.
set macro_clocks {}
set ::passing_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm [setting MACRO_CLOCK_PIN]]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# With gated macros, every clock gate passes the trunk's walk, the datapath
# gate too: its input net and the upper nets of its tree then run on the
# trunk's layers and rule. Its input net spans two tree branches, and on
# the default rule its far end went over the clock slew limit at SS.
if {[setting MACRO_CLOCK_GATES]} {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set ::passing_gates [$inst getName] 1
        }
    }
}
puts "clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
    -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW] -apply_ndr none

# Nets of a tree below a root: leaves reach a register, the trunk does not.
# The clock passes buffers, inverters, the clock gate and the AND-OR clock
# mux.
proc walk_tree {net} {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        # The walk stays on the macro's own clock net: a clock gate or the
        # clock mux starts another clock, whose leaves must not feed it.
        # With gated macros the clock gates pass the trunk's walk.
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $::passing_gates [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk_tree [$output getNet]
                }
            }
        } else {
            set leaf 1
        }
    }
    if {$leaf} {
        dict set ::tree_leaves $net 1
    } else {
        dict set ::tree_trunk $net 1
    }
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# SRAM clocks onto the register trees
# ----------------------------------------------------------------------------

# A gated macro goes back onto its gate's output, and the gate's clock pin
# has a leaf of its own clock's tree like the registers beside it.
if {[setting MACRO_CLOCK_GATES]} {
    foreach {inst gated} $macro_clocks {
        [$inst findITerm [setting MACRO_CLOCK_PIN]] connect $gated
        set gate [[$gated getFirstOutput] getInst]
        set leaf [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
        puts [format "clock tree: %-44s gate on the leaf of %s" [$gate getName] [$leaf getName]]
    }
} else {
    # Each macro gets a buffer of its own beside its clock pin, driven from
    # the net that feeds the nearest leaf buffer of its own clock's tree, so
    # that it is clocked with the registers of that leaf and loads none of
    # them.
    set leaves_of {}
    foreach {inst root} $macro_clocks {
        if {[dict exists $leaves_of $root]} { continue }
        set ::tree_leaves {}
        set ::tree_trunk {}
        walk_tree $root
        dict set leaves_of $root [dict keys $::tree_leaves]
    }

    set dbu [$block getDbUnitsPerMicron]
    foreach {inst root} $macro_clocks {
        set pin [$inst findITerm [setting MACRO_CLOCK_PIN]]
        lassign [pin_center $pin] pin_x pin_y
        set nearest ""
        set best 1e18
        foreach leaf [dict get $leaves_of $root] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} { continue }
            lassign [pin_center $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $driver
            }
        }
        if {$nearest eq ""} {
            error "no leaf of [$root getName] for [$inst getName]"
        }

        set leaf_buffer [$nearest getInst]
        set feed ""
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
        }
        $pin connect $feed

        # The buffer goes just outside the macro face that holds the pin.
        set box [$inst getBBox]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {double([$box xMin]) / $dbu - 2.0}]
        } else {
            set x [expr {double([$box xMax]) / $dbu + 2.0}]
        }
        regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
        insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
            -load_pins [get_pins [$inst getName]/[setting MACRO_CLOCK_PIN]] \
            -location [list $x [expr {double($pin_y) / $dbu}]] \
            -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
        puts [format "clock tree: %-44s fed beside %s" [$inst getName] [$leaf_buffer getName]]
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The nets above the leaves run on the upper layers with a wide rule, where
# their resistance is lowest; the routers take the layers from their clock
# range.
set ::tree_leaves {}
set ::tree_trunk {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        walk_tree [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set trunk_layers [string map {- :} [setting CLOCK_TRUNK_LAYERS]]
create_ndr -name clock_trunk -width [list $trunk_layers [setting CLOCK_TRUNK_WIDTH]] \
    -spacing [list $trunk_layers [setting CLOCK_TRUNK_SPACING]]
foreach net [dict keys $::tree_trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [dict size $::tree_trunk] trunk nets, [dict size $::tree_leaves] leaf nets"

# A trunk net that feeds a clock gate spans two branches of the tree and
# ends at the gate's clock pin, which is held to the clock slew limit like
# a register's: its driver takes the root buffer's size. On the tree
# builder's size, the datapath gate's pin read 61 ps at SS.
if {[setting MACRO_CLOCK_GATES]} {
    foreach net [dict keys $::tree_trunk] {
        set gated 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$gated || $driver eq "NULL"} { continue }
        set buffer [$driver getInst]
        puts "clock tree: [$buffer getName] ([[$buffer getMaster] getName]) drives a gate on the trunk, now [setting CTS_ROOT_BUFFER]"
        replace_cell [get_cells [$buffer getName]] [setting CTS_ROOT_BUFFER]
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_mode_constraints

estimate_parasitics -placement
report_stage [setting STAGE]_built

repair_timing -setup_margin [setting CTS_SETUP_MARGIN] -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

connect_supplies
check_supply_pins
check_macros

estimate_parasitics -placement
report_stage [setting STAGE]
save_stage [setting STAGE]
