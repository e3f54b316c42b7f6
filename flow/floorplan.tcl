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

set value_banks  [by_index [macros_of fakeram_256x128 u_value_buffer] u_value_buffer decreasing]
set store        [by_index [macros_of fakeram_256x128 u_entry_store] u_entry_store increasing]
set prefix       [macros_of fakeram7_256x32]
set column_eq    [macros_of fakeram_256x128 u_weight_gen]
set row_eq       [macros_of fakeram7_64x256 u_weight_gen]
set weight_banks [by_index [macros_of fakeram_256x128 u_weight_buffer] u_weight_buffer increasing]

foreach {group count} [list value_banks 8 store 4 prefix 1 column_eq 1 row_eq 1 weight_banks 8] {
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
set row_width [expr {([llength $pairs] - 1) * $channel}]
foreach pair $pairs {
    foreach inst $pair {
        incr row_width [[$inst getMaster] getWidth]
    }
    incr row_width $site_width
}

set x [expr {([$core xMin] + [$core xMax] - $row_width) / 2}]
set x [snap_up [expr {$x - [$core xMin]}] $site_width]
set x [expr {$x + [$core xMin]}]
set y [$core yMin]

# The first macro of a pair keeps its pins on the west face, the second is
# mirrored so that its pins face east. The macros' M4 blockages reach their
# edges and count as wide metal, so the two stand at least the wide-metal
# spacing apart.
set pair_gap [expr {round([setting MACRO_PAIR_GAP] * $dbu)}]
set channels {}
set pair_number 0
foreach pair $pairs {
    if {$pair_number > 0} {
        set x [expr {[$core xMin] + [snap_up [expr {$east_edge + $channel - [$core xMin]}] $site_width]}]
        lappend channels [list $east_edge $x]
    }
    set orientation R0
    foreach inst $pair {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set east_edge [expr {$x + [[$inst getMaster] getWidth]}]
        set x [expr {[$core xMin] + [snap_up [expr {$east_edge + $pair_gap - [$core xMin]}] $site_width]}]
        set orientation MY
    }
    incr pair_number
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

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc span_of {insts} {
    set low 1e12
    set high -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    return [list $low $high]
}

lassign [span_of $store] store_west store_east
set store_west [expr {double($store_west) / $dbu}]
set store_east [expr {double($store_east) / $dbu}]
set_io_pin_constraint -region bottom:$store_west-$store_east \
    -pin_names [get_ports {pk_*}]

set middle [expr {$die_width / 2.0}]
set half_span [expr {[setting TRANSCRIPT_PIN_SPAN] / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - $half_span}]-[expr {$middle + $half_span}] \
    -pin_names [get_ports {tr_*}]

set west_low [expr {double($macro_top) / $dbu + [setting WEST_PIN_CLEARANCE]}]
set west_high [expr {$die_height - $margin}]
set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names [get_ports {apb_* clk rst_n pclk presetn scan_*}]

place_pins -hor_layers [setting PIN_LAYERS_HORIZONTAL] -ver_layers [setting PIN_LAYERS_VERTICAL] \
    -corner_avoidance [setting PIN_CORNER_AVOIDANCE]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -distance [setting TAP_DISTANCE] \
    -halo_width_x [setting MACRO_HALO_X] -halo_width_y [setting MACRO_HALO_Y]

connect_supplies
save_stage [setting STAGE]
