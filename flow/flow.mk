# ----------------------------------------------------------------------------
# flow.mk  Floorplan, grid, scan and placement stages
# ----------------------------------------------------------------------------

include flow/config.mk

# A guard case overrides settings to show that a stage stops on it.
ifdef GUARD_CASE
include $(GUARD_CASE)
export GUARD_DAMAGE
endif

# The place-and-route command comes from the tools' make include, and
# OpenROAD runs the same scripts. OpenROAD itself reads the DEF files for
# the floorplan check and the picture.
PNR      ?= openroad -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD ?= openroad -exit -no_splash -threads $(FLOW_THREADS)

FLOW_VIEWS = $(sort $(wildcard $(KIT_DIR)/lef/*.lef $(KIT_DIR)/lib/*_$(TIMING_CORNER)_*.lib $(KIT_DIR)/lib/*_$(TIMING_CORNER)_*.lib.gz)) \
             $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# A stage's signature hashes its script, its input files, its settings and
# the signature of the stage before.  The file is rewritten only when that
# hash changes, so make redoes a stage on a change of content, never of date.
#   $(1) stage  $(2) script  $(3) input files  $(4) settings  $(5) stage before
define flow_stage
$(FLOW_DIR)/$(1).sig: flow/$(2).tcl flow/common.tcl $(3) $(if $(5),$(FLOW_DIR)/$(5).sig) FORCE | $(FLOW_DIR)
	@{ sha256sum $$(filter-out FORCE,$$^); \
	   printf '%s\n' $(foreach setting,FLOW_THREADS $(4),'$(setting)=$($(setting))'); } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/$(1).sig | $(if $(5),$(FLOW_DIR)/$(5).odb)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	 STAGE=$(1) PREVIOUS_STAGE=$(5) $(PNR) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	   || { tail -n 40 $(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(FLOW_DIR)/$(1).seconds; \
	 echo "flow: $(1) done in $$$$(cat $(FLOW_DIR)/$(1).seconds | cut -d' ' -f2) s"
endef

FLOORPLAN_SETTINGS = DESIGN_TOP TIMING_CORNER MACRO_MASTERS START_CELL_AREA DIE_WIDTH DIE_HEIGHT CORE_MARGIN PLACE_SITE \
                     MACRO_CHANNEL MACRO_HALO_X MACRO_HALO_Y CHANNEL_MOUTH \
                     PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_CORNER_AVOIDANCE \
                     TRANSCRIPT_PIN_SPAN WEST_PIN_CLEARANCE TAP_CELL TAP_DISTANCE
GRID_SETTINGS      = GRID_PIN_LAYER GRID_STRAPS GRID_MACRO_STRAPS GRID_CUT_PITCH_M6_M7 GRID_CUT_PITCH_M8_M9 \
                     GRID_RESISTANCE_M8 GRID_RESISTANCE_M9
SWAP_SETTINGS      = SCAN_ENABLE
STITCH_SETTINGS    = SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_AVOID_LAST
PLACE_SETTINGS     = PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
REPAIR_SETTINGS    = REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_SETUP_MARGIN REPORT_PATHS

$(eval $(call flow_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) $(OUTLINE_FILE) $(FLOW_VIEWS),$(FLOORPLAN_SETTINGS),))
$(eval $(call flow_stage,2_grid,power_grid,,$(GRID_SETTINGS),1_floorplan))
$(eval $(call flow_stage,3_scan_swap,scan_swap,,$(SWAP_SETTINGS),2_grid))
$(eval $(call flow_stage,4_global_place,global_place,$(FLOW_SDC),$(PLACE_SETTINGS),3_scan_swap))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,,$(STITCH_SETTINGS),4_global_place))
$(eval $(call flow_stage,6_detail_place,detail_place,$(FLOW_SDC),$(PLACE_SETTINGS) $(REPAIR_SETTINGS),5_scan_stitch))

$(FLOW_DIR):
	@mkdir -p $@

FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan grid place flow-ci outline check-floorplan check-floorplan-bad flow-guards layout-picture flow-times

floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
place: $(FLOW_DIR)/6_detail_place.odb

flow-ci: place check-floorplan check-floorplan-bad flow-guards flow-times

flow-times:
	@cat $(FLOW_DIR)/*.seconds 2>/dev/null | awk '{ total += $$2; printf "%-16s %5d s\n", $$1, $$2 } END { printf "%-16s %5d s\n", "total", total }'

# The outline is fixed at RTL freeze: this rewrites flow/outline.mk, which is
# committed, from the netlist of the day.
outline: $(SYNTH_NETLIST) | $(FLOW_DIR)
	$(PNR) flow/size_outline.tcl

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

FLOORPLAN_DEF ?= $(FLOW_DIR)/6_detail_place.def

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages the placed layout or a setting, and names the item that
# must fail; the target fails if the check passes or fails elsewhere.
FLOORPLAN_BAD_CASES = $(sort $(filter-out tests/cases/floorplan/guard_%,$(wildcard tests/cases/floorplan/*.tcl)))

check-floorplan-bad: $(FLOW_DIR)/6_detail_place.def
	@for case in $(FLOORPLAN_BAD_CASES); do \
	   name=$$(basename $$case .tcl); \
	   item=$$(sed -n 's/^# fails: //p' $$case); \
	   log=$(FLOW_DIR)/check_floorplan_$$name.log; \
	   if CHECK_DEF=$(FLOW_DIR)/6_detail_place.def CHECK_CASE=$$case \
	      $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	     echo "check-floorplan-bad: $$name passed the check"; exit 1; \
	   fi; \
	   verdict=$$(grep -h '^floorplan check: FAIL' $$log); \
	   if [ "$$verdict" != "floorplan check: FAIL $$item" ]; then \
	     echo "check-floorplan-bad: $$name gave '$$verdict', not a failure of $$item"; tail -n 5 $$log; exit 1; \
	   fi; \
	   printf 'check-floorplan-bad: %-20s %s\n' $$name "$$(grep -h "^floorplan check: $$item " $$log | head -n 1 | sed 's/^floorplan check: //')"; \
	 done

# ----------------------------------------------------------------------------
# Flow guards
# ----------------------------------------------------------------------------

# Each case sets up a fault that a stage must stop on, with the message that
# it must give; the target fails if the stage goes through.
FLOW_GUARD_CASES = $(sort $(wildcard tests/cases/floorplan/guard_*.mk))

flow-guards:
	@for case in $(FLOW_GUARD_CASES); do \
	   name=$$(basename $$case .mk); \
	   dir=$(FLOW_DIR)/guards/$$name; \
	   stage=$$(sed -n 's/^GUARD_STAGE *= *//p' $$case); \
	   message=$$(sed -n 's/^GUARD_MESSAGE *= *//p' $$case); \
	   mkdir -p $$dir; \
	   if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GUARD_CASE=$$case FLOW_DIR=$$dir \
	        $$dir/$$stage.odb > $$dir/make.log 2>&1; then \
	     echo "flow-guards: $$name went through $$stage"; exit 1; \
	   fi; \
	   if ! grep -q "$$message" $$dir/$$stage.log; then \
	     echo "flow-guards: $$name stopped at $$stage without '$$message'"; tail -n 5 $$dir/$$stage.log; exit 1; \
	   fi; \
	   printf 'flow-guards: %-26s %s: %s\n' $$name $$stage "$$(grep -m 1 -h "$$message" $$dir/$$stage.log)"; \
	 done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

layout-picture: doc/layout_placed.png

doc/layout_placed.png: $(FLOW_DIR)/6_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) $(OPENROAD) -gui flow/picture.tcl
