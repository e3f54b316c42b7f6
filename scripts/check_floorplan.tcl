# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# The block's targets, and those that a derivative's plan changes (the
# Moguer-SCE specification, sections 6, 8, 9 and 10). Each channel's width is
# given west to east where a plan sizes them one by one, and the entry
# store's x where the row is built from it.
set targets {
    block    {start_utilization 52.0 buffer_macro fakeram_256x128 buffer_count 8 channels {} store_x {}
              macro_gates 0}
    compact  {start_utilization 60.0 buffer_macro fakeram_256x128 buffer_count 8 channels {} store_x {}
              macro_gates 0}
    wide     {start_utilization 52.0 buffer_macro fakeram7_256x256 buffer_count 4
              channels {23.5 17.7 12.0 12.0 12.0 12.0 23.5} store_x 231.930 macro_gates 0}
    lowpower {start_utilization 52.0 buffer_macro fakeram_256x128 buffer_count 8 channels {} store_x {}
              macro_gates 1}
}
set target_name [setting FLOORPLAN_TARGETS]
if {![dict exists $targets $target_name]} {
    error "floorplan check: no targets for $target_name"
}
dict with targets $target_name {}
puts "floorplan check: targets of the $target_name"

set die_aspect          5.0
set utilization_margin  0.5
set placed_limit        75.0
set channel_min         10.0
set channel_max         14.0
set top_signal_layer    M7
set supply_pin_layer    M9
set chain_count         8
set avoid_last          sync

# West to east: group, count, macro, unit and order of the bank numbers
set macro_row [list \
    value_buffer  $buffer_count $buffer_macro   u_value_buffer     decreasing \
    entry_store   4             fakeram_256x128 u_entry_store      increasing \
    prefix        1             fakeram7_256x32 u_index_translator increasing \
    column_eq     1             fakeram_256x128 u_weight_gen       increasing \
    row_eq        1             fakeram7_64x256 u_weight_gen       increasing \
    weight_buffer $buffer_count $buffer_macro   u_weight_buffer    increasing]
# A channel sized on its own may be wider by the snap to the site grid
set channel_snap        0.1
set pin_groups {
    south {pk_*}
    north {tr_*}
    west  {apb_* clk rst_n pclk presetn scan_*}
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_layout_views
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A test case damages the layout or a setting here, and must fail the check.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "floorplan check: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set failed {}
proc verdict {item faults} {
    if {[llength $faults] == 0} {
        puts [format "floorplan check: %-12s ok" $item]
        return
    }
    foreach fault [lrange $faults 0 9] {
        puts [format "floorplan check: %-12s %s" $item $fault]
    }
    if {[llength $faults] > 10} {
        puts [format "floorplan check: %-12s and %d more" $item [expr {[llength $faults] - 10}]]
    }
    lappend ::failed $item
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    return [$layer getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set faults {}
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {abs($width / $height - $die_aspect) > 0.001} {
    lappend faults "die is [um [$die dx]] x [um [$die dy]] um, not $die_aspect:1"
}
if {abs($width - [setting DIE_WIDTH]) > 0.001 || abs($height - [setting DIE_HEIGHT]) > 0.001} {
    lappend faults "die differs from the outline setting [setting DIE_WIDTH] x [setting DIE_HEIGHT] um"
}
set margin [expr {round([setting CORE_MARGIN] * $dbu)}]
if {[$core xMin] - [$die xMin] != $margin || [$core yMin] - [$die yMin] != $margin
    || [$die xMax] - [$core xMax] != $margin || [$die yMax] - [$core yMax] != $margin} {
    lappend faults "core is not [setting CORE_MARGIN] um inside the die"
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Fill and decap cells take no part in utilization
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {100.0 * ([setting START_CELL_AREA] + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan check: core %.3f x %.3f um, start utilization %.2f%%, placed %.2f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $start $placed]
if {abs($start - $start_utilization) > $utilization_margin} {
    lappend faults [format "start utilization %.2f%% is not %.1f%%" $start $start_utilization]
}
if {$placed > $placed_limit} {
    lappend faults [format "placed utilization %.2f%% is over %.1f%%" $placed $placed_limit]
}
verdict utilization $faults

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

proc unit_index {name unit} {
    set tail [string range $name [expr {[string first $unit $name] + [string length $unit]}] end]
    if {![regexp {(\d+)} $tail -> index]} { return 0 }
    return $index
}

set faults {}
set row {}
set found 0
foreach {group count master unit order} $macro_row {
    set members {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string first $unit [$inst getName]] >= 0} {
            lappend members [list [unit_index [$inst getName] $unit] $inst]
        }
    }
    if {[llength $members] != $count} {
        lappend faults "$group has [llength $members] macros, $count expected"
    }
    incr found [llength $members]
    foreach member [lsort -integer -index 0 -$order $members] {
        lappend row [list $group [lindex $member 1]]
    }
}
if {$found != [llength $macros]} {
    lappend faults "$found of [llength $macros] macros belong to the row"
}

# West to east order, south edge, pairs back to back
set by_x {}
foreach inst $macros {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set position 0
foreach entry $row {
    lassign $entry group inst
    set actual [lindex $by_x $position 1]
    if {$actual ne $inst} {
        lappend faults "[$inst getName] ($group) is not macro [expr {$position + 1}] from the west"
    }
    incr position
}

# Back-to-back pairs (R0, then MY) parted by channels; the row-eq table
# stands alone.
set pairing {}
foreach {group count master unit order} $macro_row {
    switch $group {
        prefix  { lappend pairing 1 }
        column_eq { lappend pairing 0 }
        row_eq  { lappend pairing 1 }
        default { for {set index 0} {$index < $count} {incr index} { lappend pairing [expr {$index % 2 == 0}] } }
    }
}
set channel_index 0
set previous_east ""
foreach entry $row opens_pair $pairing {
    if {$entry eq ""} { break }
    lassign $entry group inst
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
        lappend faults "[$inst getName] is not flush with the south core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    set gap [expr {$previous_east eq "" ? 0.0 : double([$box xMin] - $previous_east) / $dbu}]
    if {$opens_pair} {
        set expected R0
        if {$previous_east ne "" && $channels ne ""} {
            set width [lindex $channels $channel_index]
            if {$gap < $width - 0.001 || $gap > $width + $channel_snap} {
                lappend faults [format "channel west of %s is %.3f um, not %.1f" [$inst getName] $gap $width]
            }
            incr channel_index
        } elseif {$previous_east ne "" && ($gap < $channel_min || $gap > $channel_max)} {
            lappend faults [format "channel west of %s is %.2f um, not %.0f to %.0f" \
                [$inst getName] $gap $channel_min $channel_max]
        }
    } else {
        set expected MY
        # The pair gap is M4's wide-metal spacing, 0.072 um, snapped up to the site grid.
        if {$gap > 0.13} {
            lappend faults [format "%s stands %.2f um off its pair" [$inst getName] $gap]
        }
    }
    if {[$inst getOrient] ne $expected} {
        lappend faults "[$inst getName] is [$inst getOrient], $expected expected"
    }
    set previous_east [$box xMax]
}

# The entry store stays under the pk pins where the row is built from it
if {$store_x ne ""} {
    foreach entry $row {
        lassign $entry group inst
        if {$group eq "entry_store"} {
            if {[[$inst getBBox] xMin] != round($store_x * $dbu)} {
                lappend faults "entry store starts at x [um [[$inst getBBox] xMin]] um, not $store_x"
            }
            break
        }
    }
}
verdict macros $faults

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Where each macro has its own gate, the gate alone drives the macro's
# clock pin and stands fixed in the row at the pin's height, outside the
# face that holds the pin and its halo, within a few microns of it.
set gate_reach 6.0
set faults {}
if {$macro_gates} {
    foreach inst $macros {
        set name [$inst getName]
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            lappend faults "$name has no clock net"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "$name is not clocked by a gate"
            continue
        }
        set gate [$driver getInst]
        if {[llength [$net getITerms]] != 2} {
            lappend faults "[$gate getName] drives [expr {[llength [$net getITerms]] - 1}] pins, not only $name"
        }
        if {[$gate getPlacementStatus] ne "FIRM"} {
            lappend faults "[$gate getName] is [$gate getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set gate_box [$gate getBBox]
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set halo [expr {round([setting MACRO_HALO_X] * $dbu)}]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set gap [expr {[$box xMin] - [$gate_box xMax]}]
        } else {
            set gap [expr {[$gate_box xMin] - [$box xMax]}]
        }
        if {$gap < $halo || $gap > round($gate_reach * $dbu)
            || $pin_y < [$gate_box yMin] || $pin_y >= [$gate_box yMax]} {
            lappend faults "[$gate getName] at ([um [$gate_box xMin]], [um [$gate_box yMin]]) is not beside the clock pin of $name ([um $gap] um off its face)"
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "no macros"
    }
}
verdict clock_gates $faults

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set faults {}
set halo_x [expr {round([setting MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_HALO_Y] * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "row [$row_object getName] enters the halo of $name"
        }
    }
}

# Every channel between macros is covered by a soft blockage
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}
for {set index 1} {$index < [llength $by_x]} {incr index} {
    set west [[[lindex $by_x [expr {$index - 1}] 1] getBBox] xMax]
    set east [[[lindex $by_x $index 1] getBBox] xMin]
    if {$east - $west < $dbu} { continue }
    set covered 0
    foreach blockage $blockages {
        lassign $blockage x1 y1 x2 y2 soft
        if {$soft && $x1 <= $west && $x2 >= $east && $y1 <= [$core yMin]} { set covered 1 }
    }
    if {!$covered} {
        lappend faults "channel [um $west] to [um $east] um has no soft blockage"
    }
}
verdict keep-outs $faults

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    set die $::die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    return [lindex [$bpin getBoxes] 0]
}

set faults {}
set store_west 1e12
set store_east -1e12
set store_boxes {}
foreach entry $row {
    lassign $entry group inst
    if {$group eq "entry_store"} {
        set store_west [expr {min($store_west, [[$inst getBBox] xMin])}]
        set store_east [expr {max($store_east, [[$inst getBBox] xMax])}]
        lappend store_boxes [$inst getBBox]
    }
}

# The low half of the packed stream stands over the store's first pair, the
# high half and its controls over the second
set store_pairs {}
foreach {west east} $store_boxes {
    lappend store_pairs [list [$west xMin] [$east xMax]]
}
proc store_pair_of {name} {
    if {[regexp {^pk_data\[(\d+)\]$} $name -> bit] && $bit < 64} {
        return 0
    }
    return 1
}
set macro_top 0
foreach inst $macros {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set center_reach [expr {[$die dx] / 4}]

set top_level [layer_number $top_signal_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    set side ""
    foreach {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} {
        lappend faults "$name belongs to no pin group"
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend faults "$name has no pin"
        continue
    }
    set edges [pin_edge $bterm]
    if {$edges ne $side} {
        lappend faults "$name is on the [join $edges /] edge, $side expected"
        continue
    }
    set box [pin_box $bterm]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > $top_level} {
        lappend faults "$name is on [[$box getTechLayer] getName], above $top_signal_layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        south {
            if {$x < $store_west || $x > $store_east} {
                lappend faults "$name at x [um $x] um is not across the entry store"
            } elseif {[llength $store_pairs] == 2} {
                lassign [lindex $store_pairs [store_pair_of $name]] pair_west pair_east
                if {[$box xMin] < $pair_west || [$box xMax] > $pair_east} {
                    lappend faults "$name at x [um $x] um is not over entry-store pair [store_pair_of $name]"
                }
            }
        }
        north {
            if {abs($x - $middle) > $center_reach} {
                lappend faults "$name at x [um $x] um is not at the center"
            }
        }
        west {
            if {$y < $macro_top} {
                lappend faults "$name at y [um $y] um is beside the macro row"
            }
        }
    }
}
verdict pins $faults

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# Each signal pin stands exactly at its planned centre, on its layer's
# track, fixed, and at the kit's pin size: the layer's least width across
# and the least depth that meets its least area on the manufacturing grid.
source [setting PIN_PLAN]

set faults {}
set expected [dict create]
foreach {group edge layer_name first pitch members} $pin_plan {
    if {[$tech findLayer $layer_name] eq "NULL"} {
        lappend faults "$group names no layer $layer_name"
        continue
    }
    set index 0
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus low high]} {
            set names {}
            for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
        } else {
            set names [list $member]
        }
        foreach name $names {
            if {[dict exists $expected $name]} {
                lappend faults "$name is planned twice"
            }
            set along [expr {round($first * $dbu) + $index * round($pitch * $dbu)}]
            dict set expected $name [list $edge $layer_name $along]
            incr index
        }
    }
}

set grid [$tech getManufacturingGrid]
set pins_by_row [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $expected $name]} {
        lappend faults "$name has no planned position"
        continue
    }
    lassign [dict get $expected $name] edge layer_name along
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        lappend faults "$name has [llength $bpins] pins, one shape expected"
        continue
    }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getName] ne $layer_name} {
        lappend faults "$name is on [$layer getName], $layer_name planned"
        continue
    }
    # The DEF reader gives a FIXED pin the status FIRM
    if {[$bpin getPlacementStatus] ni {FIXED FIRM}} {
        lappend faults "$name is [$bpin getPlacementStatus], not fixed"
    }
    set width [$layer getWidth]
    set depth [expr {int(ceil([layer_least_area $layer_name] * $dbu * $dbu / $width / $grid)) * $grid}]
    if {$edge eq "west"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set across [$box getDY]
        set into [$box getDX]
        set touches [expr {[$box xMin] == [$die xMin]}]
        set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set across [$box getDX]
        set into [$box getDY]
        set touches [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        set tracks [[$block findTrackGrid $layer] getGridX]
    }
    if {!$touches} {
        lappend faults "$name does not touch the $edge edge"
    }
    if {$centre != $along} {
        lappend faults "$name is centred at [um $centre] um, [um $along] um planned"
    }
    if {[lsearch -exact -integer $tracks [expr {int($centre)}]] < 0 || $centre != int($centre)} {
        lappend faults "$name at [um $centre] um is off the $layer_name tracks"
    }
    if {$across != $width || $into != $depth} {
        lappend faults "$name is [um $across] x [um $into] um, [um $width] x [um $depth] um expected"
    }
    dict lappend pins_by_row "$edge $layer_name" [list $centre $name]
    dict unset expected $name
}
foreach name [dict keys $expected] {
    lappend faults "$name is planned but not a port"
}

# Neighbours on one edge and layer keep the layer's spacing
dict for {row pins} $pins_by_row {
    set layer [$tech findLayer [lindex $row 1]]
    set least [expr {[$layer getWidth] + [$layer getSpacing]}]
    set previous ""
    foreach pin [lsort -real -index 0 $pins] {
        if {$previous ne "" && [lindex $pin 0] - [lindex $previous 0] < $least} {
            lappend faults "[lindex $previous 1] and [lindex $pin 1] stand closer than [um $least] um"
        }
        set previous $pin
    }
}
verdict pin_plan $faults

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set faults {}
if {[layer_number [setting MAX_ROUTING_LAYER]] > $top_level} {
    lappend faults "signal routing reaches [setting MAX_ROUTING_LAYER], above $top_signal_layer"
}
if {[layer_number [setting MIN_ROUTING_LAYER]] > [layer_number [setting MAX_ROUTING_LAYER]]} {
    lappend faults "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] are empty"
}
foreach {group edge layer first pitch members} $pin_plan {
    if {[layer_number $layer] > $top_level} {
        lappend faults "pin layer $layer of $group is above $top_signal_layer"
    }
}
if {[setting GRID_PIN_LAYER] ne $supply_pin_layer} {
    lappend faults "supply pins are set on [setting GRID_PIN_LAYER], $supply_pin_layer expected"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend faults "no supply net $net_name"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$pin_layers ne $supply_pin_layer} {
        lappend faults "$net_name pins are on {$pin_layers}, $supply_pin_layer expected"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} { continue }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
verdict layers $faults

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A repeater has one signal input and one output: a buffer, an inverter or
# a delay cell.
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan inputs reached from a net, through buffers and inverters that repair
# may have put on it, and the scan outputs that it drives.
proc chain_loads {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} { continue }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend pins $inst
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list $pins $ports]
}

proc port_bit {bus bit} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\\?\\\[${bit}\\\\?\\\]\$" [$bterm getName]]} { return $bterm }
    }
    return NULL
}

set faults {}
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend faults "[$inst getName] has no scan enable"
        }
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend faults "[$inst getName] ($master) is no scan flop"
    }
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [port_bit scan_in $chain]
    set out_port [port_bit scan_out $chain]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend faults "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [chain_loads $net] pins ports
        if {[llength $pins] == 0} {
            if {[lsearch -exact $ports [$out_port getName]] >= 0} { set ended 1 }
            break
        }
        if {[llength $pins] > 1} {
            lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set last [lindex $pins 0]
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {!$ended} {
        lappend faults "chain $chain does not reach [$out_port getName] after $length flops"
        continue
    }
    if {$last ne "" && [string match *$avoid_last* [$last getName]]} {
        lappend faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
}
puts "floorplan check: chain lengths {$lengths}, $stitched of $scan_flops scan flops"
if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        lappend faults "chain lengths differ by $spread"
    }
}
if {$stitched != $scan_flops} {
    lappend faults "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}
verdict chains $faults

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failed] > 0} {
    puts "floorplan check: FAIL $failed"
    exit 1
}
puts "floorplan check: PASS"
