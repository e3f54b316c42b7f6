# ----------------------------------------------------------------------------
# func_eco.mk  Functional ECO stages on a released layout
# ----------------------------------------------------------------------------

# The start is the finished layout that the revision patches, as make
# rebuilds it: the grade's for revision 2, and for revision 3 revision 2's
# on the grade or the derivative's own. The patch stage edits it and routes
# the touched nets, the repair stage is the flow's ECO stage on the
# extraction of the patched layout, and the finish stage fills it again
# and writes the final views.
START_ECO                    = $(if $(VARIANT),,$(ECO_AFTER_$(ECO)))
export ECO_START             = $(BASE_BUILD)$(if $(START_ECO),/$(START_ECO))/flow/final.odb
export ECO_PATCH             = eco/$(ECO)/layout.tcl

# The repair keeps to what the patch touched. The released layout holds at
# least 66 ps of setup and 16 ps of hold at 943 ps and 51 and 10.8 ps at
# 833 ps, so these margins leave its own paths alone, and no tree balance
# is run.
export ECO_SETUP_MARGIN      = 20
export ECO_HOLD_MARGIN       = 10
export ECO_CLOCK_ROUNDS      = 0

PATCH_SETTINGS     = ECO_PATCH CLOCK_TRUNK_LAYERS SCAN_CHAINS SCAN_IN SCAN_OUT

$(ECO_START): FORCE
	@$(MAKE) --no-print-directory ECO=$(START_ECO) $@

$(eval $(call flow_stage,12_eco_patch,func_eco,$(ECO_START) $(ECO_PATCH) $(SCENE_INPUTS),$(SCENE_SETTINGS) $(PATCH_SETTINGS),))
$(eval $(call extract_stage,12_eco_patch))
$(eval $(call flow_stage,13_eco_repair,eco,$(SCENE_INPUTS) $(FLOW_DIR)/12_eco_patch.spef,$(SCENE_SETTINGS) $(ECO_SETTINGS),12_eco_patch))
$(eval $(call extract_stage,13_eco_repair))
$(eval $(call flow_stage,14_eco_finish,finish,$(SCENE_INPUTS) $(FLOW_DIR)/13_eco_repair.spef,$(SCENE_SETTINGS) $(FINISH_SETTINGS),13_eco_repair))
$(eval $(call extract_stage,14_eco_finish))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The patch's cells (green) and their nets (yellow) in the north-west corner
# of the core, where the APB registers and the latency count lie
ECO_PICTURE        = doc/layout_$(subst $(space),_,$(strip $(GRADE) $(VARIANT) $(ECO))).png
ECO_PICTURE_AREA   = 0 87 30 105
ECO_PICTURE_CELLS  = eco_$(ECO)_* $(ECO_NEW_REGISTERS_$(ECO))
ECO_NEW_REGISTERS_rev2 = *settle*
ECO_NEW_REGISTERS_rev3 = *release_wait*

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(FLOW_DIR)/final.def flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1000 PICTURE_LAYERS= \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_CELLS="$(ECO_PICTURE_CELLS)" $(OPENROAD) -gui flow/picture_eco.tcl
