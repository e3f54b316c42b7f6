# ----------------------------------------------------------------------------
# config.mk  Layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

export DESIGN_TOP            = moguer_sce
# BUILD is the grade's build folder (build, or build/GRADE); the approved
# cell views in build/kit serve every grade.
BUILD                       ?= build
export SYNTH_NETLIST         = $(BUILD)/synth/moguer_sce.synth.v
export FLOW_SDC              = constraints/func.sdc
# Synthesis takes the grade's functional constraints too; guard cases that
# change FLOW_SDC leave it alone
SYNTH_SDC                    = constraints/func.sdc
# Files that the functional constraints read in turn
FLOW_SDC_SOURCES             = constraints/func_mode.sdc constraints/common.sdc
export FLOW_DIR              = $(BUILD)/flow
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
# Least gap between the two macros of a pair, in um
export MACRO_PAIR_GAP        = 0.072
export CHANNEL_MOUTH         = 4.0
# Soft blockage over the row's free ends, below the macros' top (0 or 1)
export ROW_END_KEEPOUT       = 0
# Macro of the fold buffers and its count a buffer; channel widths west to
# east in um (empty: MACRO_CHANNEL everywhere); the unit and x in um of the
# pair that stays put (empty: the row is centred)
export BUFFER_MACRO          = fakeram_256x128
export BUFFER_MACROS         = 8
export MACRO_CHANNELS        =
export MACRO_ROW_ANCHOR      =
# A clock gate of its own in front of each macro (0 or 1), fixed at this
# distance in um outside the macro face that holds the clock pin
export MACRO_CLOCK_GATES     = 0
export MACRO_GATE_OFFSET     = 2.0

# Signal pins by group: edge, layer, first position, pitch and order
export PIN_PLAN              = flow/pin_plan.tcl

# Routing layers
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
# Cells that the layout steps may not choose; empty leaves the kit's list.
export DONT_USE_CELLS        =
export PORT_BUFFER           = BUFx4_ASAP7_75t_R
# Repair margins in percent of the limits, setup margin in ps
export REPAIR_SLEW_MARGIN    = 10
export REPAIR_CAP_MARGIN     = 10
export REPAIR_SETUP_MARGIN   = 0
export REPORT_PATHS          = 10

# ----------------------------------------------------------------------------
# Corners and modes, from the clock tree on
# ----------------------------------------------------------------------------

export FLOW_CORNERS          = SS FF TT
export SHIFT_SDC             = constraints/shift.sdc
export FLOW_MODES            = func $(FLOW_SDC) shift $(SHIFT_SDC)
# Scene, mode and corner; setup closes at SS, hold at FF and clock slew is
# judged at TT
export FLOW_SCENES           = func_ss func SS  func_ff func FF  func_tt func TT  shift_ss shift SS  shift_ff shift FF
export SETUP_SCENE           = func_ss
export TYPICAL_SCENE         = func_tt
export HOLD_SCENES           = func_ff shift_ff
# Scenes of the clock figures in the stage reports, and the ports whose
# registers each clock's port skew covers
export REPORT_SCENES         = func_ss func_ff func_tt
# Port groups whose worst setup path each stage reports: name, from or to,
# and the ports
export PORT_PATHS            = tr_out_ready from tr_out_ready  tr_out_data to tr_out_data*  tr_out_flags to {tr_out_valid tr_out_last}  \
                               tr_in_data from tr_in_data*  tr_in_valid from tr_in_valid  tr_in_ready to tr_in_ready  \
                               pk_data from pk_data*  pk_valid from pk_valid  pk_ready to pk_ready  \
                               apb_request from {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}  apb_response to {apb_prdata* apb_pready apb_pslverr}
export CLOCK_PORTS           = clk {pk_* tr_*} pclk {apb_*}
# Classes of late paths that the records follow (make path-classes): name,
# start and end, each ports, instances, macros or *
export PATH_CLASSES          = tr_out_ready_to_head tr_out_ready u_transcript.tr_out_data*  \
                               tr_out_ready_to_stall tr_out_ready u_sequencer.*  \
                               tr_in_data_to_beat tr_in_data* u_transcript.challenge_beat*  \
                               tr_out_data_out * tr_out_data*  \
                               burst_slot_to_issue u_fold_unit.burst_slot* u_fold_unit.issue_*  \
                               weight_difference * u_fold_unit.difference_*  \
                               multiplier_level_5 * *g_level?5?.g_cut*  \
                               sram_reads macros *  \
                               any * *

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUFFERS           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER       = BUFx24_ASAP7_75t_L
export MACRO_CLOCK_PIN       = clk
# Skew and register clock slew in ps at SS
export CTS_MAX_SKEW          = 25
export CTS_MAX_SLEW          = 50
# The constraints give no clock transition limit; the clock slew check
# takes sign-off's, in ps, at every corner
export CLOCK_SLEW_LIMIT_PS   = 60
export CTS_WIRE_LAYER        = M5
# Nets of the tree above the leaves, and their width and spacing in um. M6
# and M7 take only the widths of their width table (0.032, 0.16, 0.288 um
# and up), so the trunk takes 0.16 um, the first above the least, with the
# spacing of wide metal.
export CLOCK_TRUNK_LAYERS    = M6-M7
export CLOCK_TRUNK_WIDTH     = 0.160
export CLOCK_TRUNK_SPACING   = 0.072
# Repair margins in ps
export CTS_SETUP_MARGIN      = 5
export HOLD_MARGIN           = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Share of each layer's tracks kept back for detailed routing
export ROUTE_ADJUSTMENT      = 0.25
export ROUTE_SETUP_MARGIN    = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Repair margins in ps on extracted wires
export ROUTED_SETUP_MARGIN   = 10
export ROUTED_HOLD_MARGIN    = 10

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------

# Margins in ps on the sign-off extraction. Hold keeps 5 ps at sign-off,
# the 4 to 6 ps by which flat chip timing reads hold inside a block worse
# than the block alone, and the 4 ps by which the repair's new wires read
# worse once routed and extracted than on their global routes.
export ECO_HOLD_MARGIN       = 16
export ECO_SETUP_MARGIN      = 50
# Clock balance on the sign-off extraction: each clock and the output pin of
# its first buffer, the delay cell and the rounds. A subtree of at least so
# many registers whose mean arrival is early by more than the limit is
# delayed to the aim below the clock's mean, in ps.
export ECO_CLOCK_ROOTS           = clk clkbuf_0_clk/Y
export ECO_CLOCK_DELAY_CELL      = BUFx4_ASAP7_75t_L
export ECO_CLOCK_ROUNDS          = 4
export ECO_CLOCK_LEAST_REGISTERS = 50
export ECO_CLOCK_LIMIT           = 15
export ECO_CLOCK_AIM             = 5

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Every flavour, since a gap takes the implant of the cells beside it
# Decaps fill the wide gaps first: a million one-site fillers made the
# final database and GDS several times larger than the cells' own.
export FILL_CELLS            = $(foreach flavour,R L SL,DECAPx10_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) \
                                 DECAPx4_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) \
                                 FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
export GDS_TECH              = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS             = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit's fakeram macros have no layout
export GDS_ALLOW_EMPTY       = fakeram.*

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Width in pixels, and the layers whose wires are drawn (none: density)
export PICTURE_WIDTH         = 1000
export PICTURE_LAYERS        = none
export ROUTED_PICTURE_WIDTH  = 800
export ROUTED_PICTURE_LAYERS = M2 M3 M4 M5 M6 M7
# Floorplan picture: width in pixels and the drawn size of a pin in um
export FLOORPLAN_PICTURE_WIDTH = 1200
export FLOORPLAN_PIN_SIZE      = 2.0

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A grade's own settings replace those above; without GRADE none applies.
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------

# The targets that the floorplan check holds the layout to: the block's,
# or a derivative's (scripts/check_floorplan.tcl)
export FLOORPLAN_TARGETS     = block

# A derivative's own settings replace those above; without VARIANT none
# applies.
ifneq ($(VARIANT),)
include flow/variant_$(VARIANT).mk
endif
