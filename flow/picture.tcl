# ----------------------------------------------------------------------------
# picture.tcl  Picture of the placed or routed block
# ----------------------------------------------------------------------------

source flow/common.tcl

if {![gui::enabled]} {
    error "the picture needs the viewer started with -gui"
}

read_layout_views
read_def [setting PICTURE_DEF]

# The viewer draws nothing until its console has taken a line after the
# design is read, and save_image then writes no file: print one first.
puts "picture: [llength [[ord::get_db_block] getInsts]] instances"

# Macros and cells, over the placement density or under the signal wires of
# the layers named
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set layers [setting PICTURE_LAYERS]
if {$layers eq "none"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX 3
    gui::set_heatmap Placement GridY 3
    gui::set_heatmap Placement rebuild
} else {
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu - 2}] [expr {double([$die yMin]) / $dbu - 2}] \
    [expr {double([$die xMax]) / $dbu + 2}] [expr {double([$die yMax]) / $dbu + 2}]]
save_image -area $area -width [setting PICTURE_WIDTH] [setting PICTURE_FILE]
if {![file exists [setting PICTURE_FILE]]} {
    error "no picture written"
}
