# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, pins, keep-outs and taps
# ----------------------------------------------------------------------------

source flow/common.tcl

read_views
read_verilog [setting SYNTH_NETLIST]
link_design [setting DESIGN_TOP]
read_constraints
check_constraints

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set die_width  [setting DIE_WIDTH]
set die_height [setting DIE_HEIGHT]
set margin     [setting CORE_MARGIN]

initialize_floorplan -site [setting PLACE_SITE] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# M2 holds seven tracks in each 0.27 um row, at the cells' pin offsets
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Bank or macro number: the first index after the unit's name
proc unit_index {name unit} {
    set tail [string range $name [string first $unit $name] end]
    if {![regexp {(\d+)} [string range $tail [string length $unit] end] -> index]} {
        error "no index in macro name $name"
    }
    return $index
}

proc macros_of {master {unit ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        if {$unit ne "" && [string first $unit [$inst getName]] < 0} { continue }
        lappend found $inst
    }
    return $found
}

proc by_index {insts unit order} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [unit_index [$inst getName] $unit] $inst]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 -$order $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

set buffer_macro [setting BUFFER_MACRO]
set value_banks  [by_index [macros_of $buffer_macro u_value_buffer] u_value_buffer decreasing]
set store        [by_index [macros_of fakeram_256x128 u_entry_store] u_entry_store increasing]
set prefix       [macros_of fakeram7_256x32]
set column_eq    [macros_of fakeram_256x128 u_weight_gen]
set row_eq       [macros_of fakeram7_64x256 u_weight_gen]
set weight_banks [by_index [macros_of $buffer_macro u_weight_buffer] u_weight_buffer increasing]

set buffer_count [setting BUFFER_MACROS]
foreach {group count} [list value_banks $buffer_count store 4 prefix 1 column_eq 1 row_eq 1 weight_banks $buffer_count] {
    if {[llength [set $group]] != $count} {
        error "macro query: $group holds [llength [set $group]] macros, $count expected"
    }
}

# West to east, in back-to-back pairs; the row-eq table stands alone
set pairs {}
foreach {west east} $value_banks { lappend pairs [list $west $east] }
foreach {west east} $store { lappend pairs [list $west $east] }
lappend pairs [list {*}$prefix {*}$column_eq]
lappend pairs $row_eq
foreach {west east} $weight_banks { lappend pairs [list $west $east] }

set placed 0
foreach pair $pairs { incr placed [llength $pair] }
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$placed != $all_macros} {
    error "macro query: $placed of $all_macros macros found"
}

proc snap_up {value step} {
    return [expr {(($value + $step - 1) / $step) * $step}]
}

set channel [expr {round([setting MACRO_CHANNEL] * $dbu)}]
set pair_gap [expr {round([setting MACRO_PAIR_GAP] * $dbu)}]
set y [$core yMin]

# Channel widths west to east: one each, or the one width everywhere
set channel_widths {}
if {[setting MACRO_CHANNELS] eq ""} {
    foreach pair [lrange $pairs 1 end] { lappend channel_widths $channel }
} else {
    foreach width [setting MACRO_CHANNELS] { lappend channel_widths [expr {round($width * $dbu)}] }
    if {[llength $channel_widths] != [llength $pairs] - 1} {
        error "macro row: [llength $channel_widths] channel widths for [llength $pairs] pairs"
    }
}

proc snap_down {value step} {
    return [expr {($value / $step) * $step}]
}

# The first macro of a pair keeps its pins on the west face, the second is
# mirrored so that its pins face east. The macros' M4 blockages reach their
# edges and count as wide metal, so the two stand at least the wide-metal
# spacing apart.
proc place_pair {pair x} {
    set orientation R0
    foreach inst $pair {
        $inst setOrient $orientation
        $inst setLocation $x $::y
        $inst setPlacementStatus FIRM
        set east_edge [expr {$x + [[$inst getMaster] getWidth]}]
        set x [expr {[$::core xMin] + [snap_up [expr {$east_edge + $::pair_gap - [$::core xMin]}] $::site_width]}]
        set orientation MY
    }
    return $east_edge
}

# West edge of a pair whose east edge may reach x at most
proc pair_west_of {pair x} {
    foreach inst [lreverse $pair] {
        set x [expr {[$::core xMin] + [snap_down [expr {$x - [[$inst getMaster] getWidth] - [$::core xMin]}] $::site_width]}]
        set west $x
        set x [expr {$x - $::pair_gap}]
    }
    return $west
}

# Without an anchor the row is centred. With one, the pair that holds the
# anchor's unit keeps the given x and the row is built outwards from it.
if {[setting MACRO_ROW_ANCHOR] eq ""} {
    set anchor 0
    set row_width 0
    foreach pair $pairs width [concat 0 $channel_widths] {
        incr row_width $width
        foreach inst $pair {
            incr row_width [[$inst getMaster] getWidth]
        }
        incr row_width $site_width
    }
    set x [expr {([$core xMin] + [$core xMax] - $row_width) / 2}]
    set x [snap_up [expr {$x - [$core xMin]}] $site_width]
    set x [expr {$x + [$core xMin]}]
} else {
    lassign [setting MACRO_ROW_ANCHOR] anchor_unit anchor_x
    set anchor -1
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        if {[string first $anchor_unit [[lindex $pairs $index 0] getName]] >= 0} {
            set anchor $index
            break
        }
    }
    if {$anchor < 0} {
        error "macro row: no pair holds $anchor_unit"
    }
    set x [expr {round($anchor_x * $dbu)}]
    if {($x - [$core xMin]) % $site_width != 0} {
        error "macro row: anchor x $anchor_x is off the site grid"
    }
}

set starts [dict create $anchor $x]
for {set index [expr {$anchor - 1}]} {$index >= 0} {incr index -1} {
    set east_limit [expr {[dict get $starts [expr {$index + 1}]] - [lindex $channel_widths $index]}]
    dict set starts $index [pair_west_of [lindex $pairs $index] $east_limit]
}

set channels {}
for {set index 0} {$index < [llength $pairs]} {incr index} {
    if {$index > $anchor} {
        set x [expr {[$core xMin] + [snap_up [expr {$east_edge + [lindex $channel_widths [expr {$index - 1}]] - [$core xMin]}] $site_width]}]
        dict set starts $index $x
    }
    if {$index > 0} {
        lappend channels [list $east_edge [dict get $starts $index]]
    }
    set east_edge [place_pair [lindex $pairs $index] [dict get $starts $index]]
}

check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}

# Soft blockages keep the global placer out of the channels, which the pin
# escapes of two macros need, and still let repair and legalization put
# buffers there.
set mouth [expr {round([setting CHANNEL_MOUTH] * $dbu)}]
foreach span $channels {
    lassign $span channel_start channel_end
    create_blockage -soft -region [list \
        [expr {double($channel_start) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double($channel_end) / $dbu}] [expr {double($macro_top + $mouth) / $dbu}]]
}

# Where the row's free ends are narrow, cells that the global placer puts
# there beside the macros draw the fold buffers' read data across the outer
# banks: keep it out of both ends up to the macros' top.
if {[setting ROW_END_KEEPOUT]} {
    set row_west [$core xMax]
    set row_east [$core xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
            set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
        }
    }
    foreach {x1 x2} [list [$core xMin] $row_west $row_east [$core xMax]] {
        create_blockage -soft -region [list [expr {double($x1) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
            [expr {double($x2) / $dbu}] [expr {double($macro_top) / $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin goes to its planned position, so that neither the netlist
# nor the placement can move it. The pin is the layer's least width across
# and as deep as its least area needs, on the manufacturing grid.
source [setting PIN_PLAN]

proc plan_ports {members} {
    set ports {}
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $member
        }
    }
    return $ports
}

proc pin_depth {layer} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set width [$layer getWidth]
    set area [expr {[layer_least_area [$layer getName]] * $::dbu * $::dbu}]
    return [expr {int(ceil($area / $width / $grid)) * $grid}]
}

set tech [ord::get_db_tech]
set planned [dict create]
foreach {group edge layer_name first pitch members} $pin_plan {
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {double([pin_depth $layer]) / $dbu}]
    set index 0
    foreach port [plan_ports $members] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pin plan: group $group names $port, which the netlist lacks"
        }
        if {[dict exists $planned $port]} {
            error "pin plan: $port is planned twice"
        }
        dict set planned $port $group
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            default { error "pin plan: group $group has no edge $edge" }
        }
        set messages [capture [list place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size]]
        if {[string match *WARNING* $messages]} {
            error "pin plan: $port not placed as planned: $messages"
        }
        incr index
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $planned [$bterm getName]]} {
        error "pin plan: port [$bterm getName] has no planned position"
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -distance [setting TAP_DISTANCE] \
    -halo_width_x [setting MACRO_HALO_X] -halo_width_y [setting MACRO_HALO_Y]

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro's own gate is fixed in the row at its clock pin's height, just
# outside the face that holds the pin, where the block puts its macro clock
# buffer. A tap in that spot moves it outwards, site by site.
proc overlaps_any {box} {
    foreach inst [$::block getInsts] {
        set other [$inst getBBox]
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
        if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0]
            && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
            return 1
        }
    }
    return 0
}

if {[setting MACRO_CLOCK_GATES]} {
    set offset [expr {round([setting MACRO_GATE_OFFSET] * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set pin [$inst findITerm [setting MACRO_CLOCK_PIN]]
        set gate [[[$pin getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "macro clock gates: [$inst getName] is clocked by [$gate getName], not a gate"
        }
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set row ""
        foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax]} { set row $candidate }
        }
        if {$row eq ""} {
            error "macro clock gates: no row at the clock pin of [$inst getName]"
        }
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set box [$inst getBBox]
        set row_x [[$row getBBox] xMin]
        set y [[$row getBBox] yMin]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set step [expr {-$site_width}]
            set x [expr {$row_x + [snap_down [expr {[$box xMin] - $offset - $width - $row_x}] $site_width]}]
        } else {
            set step $site_width
            set x [expr {$row_x + [snap_up [expr {[$box xMax] + $offset - $row_x}] $site_width]}]
        }
        while {[overlaps_any [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
            set x [expr {$x + $step}]
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        puts [format "macro clock gates: %-44s %s at %.3f %.3f" [$inst getName] [$gate getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

connect_supplies
save_stage [setting STAGE]
