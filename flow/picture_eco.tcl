# ----------------------------------------------------------------------------
# picture_eco.tcl  Picture of a functional ECO's cells
# ----------------------------------------------------------------------------

source flow/common.tcl

if {![gui::enabled]} {
    error "the picture needs the viewer started with -gui"
}

read_layout_views
read_def [setting PICTURE_DEF]
puts "picture: [llength [[ord::get_db_block] getInsts]] instances"

# The new cells, highlighted over the cells and wires around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
foreach inst [$block getInsts] {
    foreach pattern [setting PICTURE_CELLS] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
            break
        }
    }
}
if {[llength $names] == 0} {
    error "no cell matches [setting PICTURE_CELLS]"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer [setting PICTURE_LAYERS] {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach name $names {
    select -type Inst -name $name -highlight 0
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            select -type Net -name [$net getName] -highlight 1
        }
    }
}

save_image -area [setting PICTURE_AREA] -width [setting PICTURE_WIDTH] [setting PICTURE_FILE]
if {![file exists [setting PICTURE_FILE]]} {
    error "no picture written"
}
