# ----------------------------------------------------------------------------
# config.mk  Layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

export DESIGN_TOP            = moguer_sce
export SYNTH_NETLIST         = build/synth/moguer_sce.synth.v
export FLOW_SDC              = constraints/func.sdc
export FLOW_DIR              = build/flow
export FLOW_THREADS          = 8
export KIT_DIR               = build/kit
export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
export MACRO_MASTERS         = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export TIMING_CORNER         = SS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export OUTLINE_FILE          = flow/outline.mk
-include $(OUTLINE_FILE)
export START_CELL_AREA DIE_WIDTH DIE_HEIGHT

# The margin is a multiple of the row height and of the M4 pitch, so that
# macros flush with the core edge have their M4 pins on tracks.
export CORE_MARGIN           = 2.160
export DIE_ASPECT            = 5
export START_UTILIZATION     = 0.52
export PLACE_SITE            = asap7sc7p5t

# Macro row and keep-outs in um
export MACRO_CHANNEL         = 12.0
export MACRO_HALO_X          = 1.5
export MACRO_HALO_Y          = 1.08
export CHANNEL_MOUTH         = 4.0

# Pins and routing layers, lengths in um
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL   = M5 M7
export PIN_CORNER_AVOIDANCE  = 4.0
export TRANSCRIPT_PIN_SPAN   = 160.0
export WEST_PIN_CLEARANCE    = 4.0
export MIN_ROUTING_LAYER     = M2
export MIN_CLOCK_LAYER       = M4
export MAX_ROUTING_LAYER     = M7

# Taps, also used as end caps
export TAP_CELL              = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps: layer, width, pitch and offset in um
export GRID_PIN_LAYER        = M9
export GRID_STRAPS           = M5 0.120 5.400 0.300  M6 0.288 5.400 0.513  M7 0.544 10.800 2.000  M8 1.600 21.600 4.000  M9 1.600 21.600 4.000
export GRID_MACRO_STRAPS     = M5 0.120 2.700 1.000
export GRID_CUT_PITCH_M6_M7  = 0.078
export GRID_CUT_PITCH_M8_M9  = 0.114
export GRID_RESISTANCE_M8    = 8.4e-3
export GRID_RESISTANCE_M9    = 8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS           = 8
export SCAN_ENABLE           = scan_en
export SCAN_IN               = scan_in
export SCAN_OUT              = scan_out
export SCAN_AVOID_LAST       = sync

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
# Repair margins in percent of the limits, setup margin in ps
export REPAIR_SLEW_MARGIN    = 10
export REPAIR_CAP_MARGIN     = 10
export REPAIR_SETUP_MARGIN   = 0
export REPORT_PATHS          = 10

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

export PICTURE_WIDTH         = 1000
