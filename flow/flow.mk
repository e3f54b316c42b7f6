# ----------------------------------------------------------------------------
# flow.mk  Layout stages from floorplan to GDS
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

# The approved cell views stand in a stage's signature through the stamp
# of their sources. A wildcard over build/kit would be empty when make
# starts on a clean checkout, and the next call would then see new inputs
# and redo every stage.
FLOW_VIEWS = $(KIT_DIR)/views.hash \
             $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# A stage's signature hashes its script, its input files, its settings and
# the signature of the stage before.  The file is rewritten only when that
# hash changes, so make redoes a stage on a change of content, never of date.
#   $(1) stage  $(2) script  $(3) input files  $(4) settings  $(5) stage before
define flow_stage
$(FLOW_DIR)/$(1).sig: flow/$(2).tcl flow/common.tcl $(PNR_HOOKS) $(3) $(if $(5),$(FLOW_DIR)/$(5).sig) FORCE | $(FLOW_DIR)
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
                     MACRO_CHANNEL MACRO_PAIR_GAP MACRO_HALO_X MACRO_HALO_Y CHANNEL_MOUTH ROW_END_KEEPOUT \
                     BUFFER_MACRO BUFFER_MACROS MACRO_CHANNELS MACRO_ROW_ANCHOR \
                     MACRO_CLOCK_PIN MACRO_CLOCK_GATES MACRO_GATE_OFFSET \
                     PIN_PLAN TAP_CELL TAP_DISTANCE
GRID_SETTINGS      = GRID_PIN_LAYER GRID_STRAPS GRID_MACRO_STRAPS GRID_CUT_PITCH_M6_M7 GRID_CUT_PITCH_M8_M9 \
                     GRID_RESISTANCE_M8 GRID_RESISTANCE_M9
SWAP_SETTINGS      = SCAN_ENABLE
STITCH_SETTINGS    = SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_AVOID_LAST
PLACE_SETTINGS     = PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS
REPAIR_SETTINGS    = PORT_BUFFER SCAN_ENABLE REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_SETUP_MARGIN REPORT_PATHS

$(eval $(call flow_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(OUTLINE_FILE) $(PIN_PLAN) $(FLOW_VIEWS),$(FLOORPLAN_SETTINGS),))
$(eval $(call flow_stage,2_grid,power_grid,,$(GRID_SETTINGS),1_floorplan))
$(eval $(call flow_stage,3_scan_swap,scan_swap,,$(SWAP_SETTINGS),2_grid))
$(eval $(call flow_stage,4_global_place,global_place,$(FLOW_SDC) $(FLOW_SDC_SOURCES),$(PLACE_SETTINGS),3_scan_swap))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,,$(STITCH_SETTINGS),4_global_place))
$(eval $(call flow_stage,6_detail_place,detail_place,$(FLOW_SDC) $(FLOW_SDC_SOURCES),$(PLACE_SETTINGS) $(REPAIR_SETTINGS),5_scan_stitch))

# ----------------------------------------------------------------------------
# Clock tree and routing stages
# ----------------------------------------------------------------------------

SCENE_SETTINGS     = FLOW_CORNERS FLOW_MODES FLOW_SCENES SETUP_SCENE TYPICAL_SCENE HOLD_SCENES REPORT_SCENES CLOCK_PORTS PORT_PATHS \
                     REPORT_PATHS MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER MACRO_MASTERS SCAN_ENABLE \
                     DONT_USE_CELLS
CTS_SETTINGS       = CTS_BUFFERS CTS_ROOT_BUFFER MACRO_CLOCK_PIN MACRO_CLOCK_GATES CTS_MAX_SKEW CTS_MAX_SLEW CTS_WIRE_LAYER \
                     CLOCK_TRUNK_LAYERS CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING CTS_SETUP_MARGIN HOLD_MARGIN

# Every corner's Liberty and every mode's constraints time the stages from
# the clock tree on.
SCENE_VIEWS        = $(KIT_DIR)/views.hash
SCENE_SDC          = $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(SHIFT_SDC) /opt/signoff/sdc.tcl
SCENE_INPUTS       = flow/scenes.tcl $(SCENE_VIEWS) $(SCENE_SDC)
EXTRACTION_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules

GROUTE_SETTINGS    = CLOCK_TRUNK_LAYERS ROUTE_ADJUSTMENT REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN
DROUTE_SETTINGS    = CLOCK_TRUNK_LAYERS ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN
ECO_SETTINGS       = CLOCK_TRUNK_LAYERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_ROOTS ECO_CLOCK_DELAY_CELL \
                     ECO_CLOCK_ROUNDS ECO_CLOCK_LEAST_REGISTERS ECO_CLOCK_LIMIT ECO_CLOCK_AIM
FINISH_SETTINGS    = FILL_CELLS

$(eval $(call flow_stage,7_clock_tree,cts,$(SCENE_INPUTS),$(SCENE_SETTINGS) $(CTS_SETTINGS),6_detail_place))
$(eval $(call flow_stage,8_global_route,global_route,$(SCENE_INPUTS),$(SCENE_SETTINGS) $(GROUTE_SETTINGS),7_clock_tree))
$(eval $(call flow_stage,9_detail_route,detail_route,$(SCENE_INPUTS) $(EXTRACTION_RULES),$(SCENE_SETTINGS) $(DROUTE_SETTINGS),8_global_route))
$(eval $(call flow_stage,10_eco,eco,$(SCENE_INPUTS) $(FLOW_DIR)/9_detail_route.spef,$(SCENE_SETTINGS) $(ECO_SETTINGS),9_detail_route))
$(eval $(call flow_stage,11_finish,finish,$(SCENE_INPUTS) $(FLOW_DIR)/10_eco.spef,$(SCENE_SETTINGS) $(FINISH_SETTINGS),10_eco))

# A functional ECO's stages follow on the released layout, and its last
# stage gives the final views.
FINAL_STAGE        = $(if $(ECO),14_eco_finish,11_finish)

# The finish stage writes the final views beside its own.
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/$(FINAL_STAGE).odb ;

# ----------------------------------------------------------------------------
# Parasitics of routed stages
# ----------------------------------------------------------------------------

# The open extractor reads a routed stage's DEF as sign-off does. Its
# signature stands on the stage's own, so it is redone exactly when the
# stage is.
EXTRACT_LEFS = $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)) \
               $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

define extract_stage
$(FLOW_DIR)/$(1).spef.sig: $(FLOW_DIR)/$(1).sig flow/extract.tcl $(EXTRACTION_RULES) $(PLATFORM_DIR)/setRC.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(FLOW_DIR)/$(1).spef: $(FLOW_DIR)/$(1).spef.sig | $(FLOW_DIR)/$(1).odb
	@echo "flow: $(1) parasitics"
	@EXTRACT_DEF=$(FLOW_DIR)/$(1).def EXTRACT_SPEF=$$@ EXTRACT_LEFS="$(EXTRACT_LEFS)" \
	   $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/$(1)_extract.log 2>&1 \
	   || { rm -f $$@; tail -n 20 $(FLOW_DIR)/$(1)_extract.log; echo "flow: $(1) parasitics failed"; exit 1; }
endef

$(eval $(call extract_stage,9_detail_route))
$(eval $(call extract_stage,10_eco))
$(eval $(call extract_stage,11_finish))

ifneq ($(ECO),)
include flow/func_eco.mk
endif

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/$(FINAL_STAGE).spef
	cp $< $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed with the same LEF views that the layout was made with.
GDS_LEFS = $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)) \
           $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/merge_gds.py $(GDS_CELLS) $(GDS_TECH)
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd top=$(DESIGN_TOP) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FLOW_DIR)/final_gds.log 2>&1 \
	  || { cat $(FLOW_DIR)/final_gds.log; exit 1; }
	@grep -h '^merge_gds' $(FLOW_DIR)/final_gds.log

$(FLOW_DIR):
	@mkdir -p $@

FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: path-classes port-paths check-clock-slew test-clock-slew floorplan grid place clock-tree global-route detail-route eco finish gds flow-ci outline check-floorplan check-floorplan-bad \
        check-pins-stable test-compare-pins flow-guards layout-picture flow-times

floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
place: $(FLOW_DIR)/6_detail_place.odb
clock-tree: $(FLOW_DIR)/7_clock_tree.odb
global-route: $(FLOW_DIR)/8_global_route.odb
detail-route: $(FLOW_DIR)/9_detail_route.odb
eco: $(FLOW_DIR)/10_eco.odb
finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

flow-ci: place check-floorplan check-floorplan-bad check-pins-stable test-compare-pins flow-guards flow-times

flow-times:
	@cat $(FLOW_DIR)/*.seconds 2>/dev/null | awk '{ total += $$2; printf "%-16s %5d s\n", $$1, $$2 } END { printf "%-16s %5d s\n", "total", total }'

# The outline is fixed at RTL freeze: this rewrites the outline file
# (flow/outline.mk, or a derivative's), which is committed, from the
# netlist of the day, or from the areas that a derivative's settings give.
outline: $(SYNTH_NETLIST) | $(FLOW_DIR)
	$(PNR) flow/size_outline.tcl

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

FLOORPLAN_DEF ?= $(FLOW_DIR)/6_detail_place.def

# The layout is judged as it stands: callers build it first, so that the
# check never reruns a stage whose signature has moved.
check-floorplan:
	CHECK_DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl

# Each case damages the placed layout or a setting, and names the items that
# must fail, for a set of targets where they differ; the target fails if the
# check passes or fails elsewhere.
FLOORPLAN_BAD_CASES = $(sort $(filter-out tests/cases/floorplan/guard_%,$(wildcard tests/cases/floorplan/*.tcl)))
# A derivative adds cases of its own targets
FLOORPLAN_BAD_CASES += $(if $(VARIANT),$(sort $(wildcard tests/cases/floorplan_$(VARIANT)/*.tcl)))

check-floorplan-bad: $(FLOW_DIR)/6_detail_place.def
	@for case in $(FLOORPLAN_BAD_CASES); do \
	   name=$$(basename $$case .tcl); \
	   item=$$(sed -n 's/^# fails $(FLOORPLAN_TARGETS): //p' $$case); \
	   [ -n "$$item" ] || item=$$(sed -n 's/^# fails: //p' $$case); \
	   log=$(FLOW_DIR)/check_floorplan_$$name.log; \
	   if CHECK_DEF=$(FLOW_DIR)/6_detail_place.def CHECK_CASE=$$case \
	      $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; then \
	     echo "check-floorplan-bad: $$name passed the check"; exit 1; \
	   fi; \
	   verdict=$$(grep -h '^floorplan check: FAIL' $$log); \
	   if [ "$$verdict" != "floorplan check: FAIL $$item" ]; then \
	     echo "check-floorplan-bad: $$name gave '$$verdict', not a failure of $$item"; tail -n 5 $$log; exit 1; \
	   fi; \
	   printf 'check-floorplan-bad: %-20s %s\n' $$name "$$(grep -h "^floorplan check: $${item%% *} " $$log | head -n 1 | sed 's/^floorplan check: //')"; \
	 done

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------

# A floorplan made from another netlist, the placed one with its scan chains
# and repair buffers, must give the same signal pins.
PINS_STABLE_DIR = $(FLOW_DIR)/pins_stable

check-pins-stable: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/6_detail_place.v
	@mkdir -p $(PINS_STABLE_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_DIR=$(PINS_STABLE_DIR) \
	   SYNTH_NETLIST=$(FLOW_DIR)/6_detail_place.v $(PINS_STABLE_DIR)/1_floorplan.def > $(PINS_STABLE_DIR)/make.log 2>&1 \
	   || { tail -n 20 $(PINS_STABLE_DIR)/make.log; exit 1; }
	python3 scripts/compare_pins.py $(FLOW_DIR)/1_floorplan.def $(PINS_STABLE_DIR)/1_floorplan.def

# The comparison must fail on a pin moved by one track.
test-compare-pins: $(FLOW_DIR)/1_floorplan.def
	@moved=$$(grep -A3 -- '- tr_out_ready ' $< | sed -n 's/.*FIXED ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p'); \
	 [ -n "$$moved" ] || { echo "test-compare-pins: tr_out_ready not found"; exit 1; }; \
	 set -- $$moved; \
	 sed "s/FIXED ( $$1 $$2 )/FIXED ( $$(( $$1 + 48 )) $$2 )/" $< > $(FLOW_DIR)/moved_pin.def; \
	 if python3 scripts/compare_pins.py $< $(FLOW_DIR)/moved_pin.def > $(FLOW_DIR)/moved_pin.log; then \
	   echo "test-compare-pins: a moved pin passed"; exit 1; \
	 fi; \
	 grep -q '^compare pins: FAIL, 1 of' $(FLOW_DIR)/moved_pin.log \
	   || { cat $(FLOW_DIR)/moved_pin.log; exit 1; }; \
	 echo "test-compare-pins: $$(head -n 1 $(FLOW_DIR)/moved_pin.log | cut -c1-60)..."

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

# A grade shares the floorplan and pins, and gets a picture of its own
# routed layout; a revision, one of its patch (flow/func_eco.mk); a
# derivative, its own three.
ifneq ($(ECO),)
layout-picture: eco-picture
else ifneq ($(VARIANT),)
layout-picture: doc/layout_$(VARIANT)_placed.png doc/layout_$(VARIANT).png doc/floorplan_$(VARIANT).png
else ifeq ($(GRADE),)
layout-picture: doc/layout_placed.png doc/layout.png doc/floorplan.png
else
layout-picture: doc/layout_$(GRADE).png
endif

# Macros, the logic band and the signal pins of the final layout, legible
# at the README's size
doc/floorplan.png $(if $(VARIANT),doc/floorplan_$(VARIANT).png): $(FLOW_DIR)/final.def flow/picture_floorplan.py
	klayout -zz -r flow/picture_floorplan.py -rd def_file=$< -rd lefs="$(EXTRACT_LEFS)" -rd top=$(DESIGN_TOP) \
	  -rd pin_um=$(FLOORPLAN_PIN_SIZE) -rd picture_width=$(FLOORPLAN_PICTURE_WIDTH) -rd picture_file=$@

doc/layout_placed.png $(if $(VARIANT),doc/layout_$(VARIANT)_placed.png): $(FLOW_DIR)/6_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) $(OPENROAD) -gui flow/picture.tcl

doc/layout.png $(if $(GRADE),doc/layout_$(GRADE).png) $(if $(VARIANT),doc/layout_$(VARIANT).png): $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  PICTURE_LAYERS="$(ROUTED_PICTURE_LAYERS)" $(OPENROAD) -gui flow/picture.tcl

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The worst setup path of each class of late paths of the final layout, on
# the extraction that the finish stage times with; FLOW_DIR may name an
# earlier build.
path-classes:
	PATH_CLASSES_STAGE=11_finish PATH_CLASSES_SPEF=$(FLOW_DIR)/10_eco.spef PATH_CLASSES_REPORT=$(FLOW_DIR)/final_classes.rpt \
	  $(PNR) flow/path_classes.tcl > $(FLOW_DIR)/final_classes.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_classes.log; exit 1; }
	@cat $(FLOW_DIR)/final_classes.rpt

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Slew at every clock sink of the final layout (registers, macros and
# gates) in every mode at every corner, one corner a session. The case must
# fail on a macro clock driver at its smallest size, and a missing
# parasitics file must stop the check.
CLOCK_SLEW_RUN = CLOCK_SLEW_DB=$(FLOW_DIR)/final.odb $(PNR) scripts/check_clock_slew.tcl

check-clock-slew:
	@status=0; for corner in $(FLOW_CORNERS); do \
	   CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_SPEF=$(FLOW_DIR)/final.spef \
	   CLOCK_SLEW_REPORT=$(FLOW_DIR)/final_clock_slew_$$corner.rpt \
	   $(CLOCK_SLEW_RUN) > $(FLOW_DIR)/final_clock_slew_$$corner.log 2>&1 || status=1; \
	   cat $(FLOW_DIR)/final_clock_slew_$$corner.rpt 2>/dev/null || tail -n 20 $(FLOW_DIR)/final_clock_slew_$$corner.log; \
	 done; exit $$status

test-clock-slew:
	@! CLOCK_SLEW_CORNER=SS CLOCK_SLEW_SPEF=$(FLOW_DIR)/final.spef CLOCK_SLEW_REPORT=$(FLOW_DIR)/clock_slew_small_gate.rpt \
	  CLOCK_SLEW_CASE=tests/cases/clock_slew/small_gate.tcl $(CLOCK_SLEW_RUN) > $(FLOW_DIR)/clock_slew_small_gate.log 2>&1
	@grep -q '^clock slew check: fault macros .*u_prefix.* ps$$' $(FLOW_DIR)/clock_slew_small_gate.rpt \
	  && grep -q '^clock slew check: FAIL$$' $(FLOW_DIR)/clock_slew_small_gate.rpt \
	  || { tail -n 20 $(FLOW_DIR)/clock_slew_small_gate.log; exit 1; }
	@! CLOCK_SLEW_CORNER=SS CLOCK_SLEW_SPEF=$(FLOW_DIR)/absent.spef CLOCK_SLEW_REPORT=$(FLOW_DIR)/clock_slew_absent.rpt \
	  $(CLOCK_SLEW_RUN) > $(FLOW_DIR)/clock_slew_absent.log 2>&1
	@grep -q 'absent.spef does not exist' $(FLOW_DIR)/clock_slew_absent.log \
	  || { tail -n 5 $(FLOW_DIR)/clock_slew_absent.log; exit 1; }
	@echo "test-clock-slew: $$(grep -m 1 '^clock slew check: fault' $(FLOW_DIR)/clock_slew_small_gate.rpt); a missing parasitics file stopped the check"

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# The port groups' worst setup paths of the final layout, on the extraction
# that the finish stage times with; FLOW_DIR may name an earlier build.
port-paths:
	PORT_PATHS_STAGE=11_finish PORT_PATHS_SPEF=$(FLOW_DIR)/10_eco.spef PORT_PATHS_REPORT=$(FLOW_DIR)/final_ports.rpt \
	  $(PNR) flow/port_paths.tcl > $(FLOW_DIR)/final_ports.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_ports.log; exit 1; }
	@cat $(FLOW_DIR)/final_ports.rpt
