# ----------------------------------------------------------------------------
# picture.tcl  Picture of the placed block
# ----------------------------------------------------------------------------

source flow/common.tcl

if {![gui::enabled]} {
    error "the picture needs the viewer started with -gui"
}

read_layout_views
read_def $::env(PICTURE_DEF)

# The viewer draws nothing until its console has taken a line after the
# design is read, and save_image then writes no file: print one first.
puts "picture: [llength [[ord::get_db_block] getInsts]] instances"

# Macros and cells over the placement density, without wires and rows
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu - 2}] [expr {double([$die yMin]) / $dbu - 2}] \
    [expr {double([$die xMax]) / $dbu + 2}] [expr {double([$die yMax]) / $dbu + 2}]]
save_image -area $area -width [setting PICTURE_WIDTH] $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "no picture written"
}
