# ----------------------------------------------------------------------------
# Makefile  Build of the Moguer-SCE block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := moguer_sce
THREADS      := 8
BUILD        := build
REAL_BUILD   := $(realpath $(BUILD))
KIT          := $(BUILD)/kit
SYNTH        := $(BUILD)/synth
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# design.json
design_field = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] $(1)]]' | tclsh)
RTL_FILES    := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
MACROS       := $(call design_field,macros)

SDC_FILES    := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
APPROVED     := $(KIT)/approved_cells.txt
MACRO_COUNT  := 23

.PHONY: all views synth eq eq-synth check-list test-cell-list FORCE
all: synth

include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of its inputs and settings and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Approved cell views
# ----------------------------------------------------------------------------

KIT_SOURCES := $(sort $(foreach group,AO OA SIMPLE INVBUF SEQ, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*))) \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(KIT)/views.hash: FORCE
	$(call stamp,scripts/make_cell_views.tcl $(KIT_SOURCES))

$(APPROVED): $(KIT)/views.hash
	tclsh scripts/make_cell_views.tcl $(PLATFORM_DIR) $(KIT)

views: $(APPROVED)

# ----------------------------------------------------------------------------
# Approved list check
# ----------------------------------------------------------------------------

NETLIST     ?= $(SYNTH)/$(TOP).synth.v
LIST_REPORT := $(SYNTH)/lists/$(subst /,_,$(NETLIST))
CHECK_LIST   = tclsh scripts/check_cell_list.tcl --list $(APPROVED) --top $(TOP) --macros $(MACRO_COUNT)

# The report stays for reading after a failure; only a pass leaves its mark.
$(LIST_REPORT).hash: $(APPROVED) FORCE
	$(call stamp,$(NETLIST) $(APPROVED) scripts/check_cell_list.tcl)

$(LIST_REPORT).pass: $(LIST_REPORT).hash
	$(CHECK_LIST) --report $(LIST_REPORT).rpt --counts $(LIST_REPORT).cells $(NETLIST) > /dev/null \
	  || { cat $(LIST_REPORT).rpt; exit 1; }
	cp $(LIST_REPORT).rpt $@

check-list: $(LIST_REPORT).pass
	@cat $(LIST_REPORT).rpt

test-cell-list: $(APPROVED)
	@mkdir -p $(SYNTH)
	tclsh scripts/check_cell_list.tcl --list $(APPROVED) tests/cases/cell_list/good.v
	! tclsh scripts/check_cell_list.tcl --list $(APPROVED) tests/cases/cell_list/bad.v > $(SYNTH)/test_bad.rpt
	grep -q '^outside list     4$$' $(SYNTH)/test_bad.rpt
	grep -q '^failure          SLVT share' $(SYNTH)/test_bad.rpt
	! tclsh scripts/check_cell_list.tcl --list $(APPROVED) tests/cases/cell_list/unparsed.v > $(SYNTH)/test_unparsed.rpt
	grep -q '^error            2 unparsed statements$$' $(SYNTH)/test_unparsed.rpt
	! tclsh scripts/check_cell_list.tcl --list $(APPROVED) tests/cases/cell_list/missing.v > $(SYNTH)/test_missing.rpt
	grep -q '^error            couldn.t open' $(SYNTH)/test_missing.rpt
	@echo "list check refused all three bad netlists"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH)/synth.hash: $(APPROVED) FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/views.hash,$(TOOL_VERSIONS))

$(SYNTH)/$(TOP).synth.v: $(SYNTH)/synth.hash
	$(call synthesize,constraints/func.sdc,$(SYNTH))

$(SYNTH)/cell_list.hash: $(SYNTH)/$(TOP).synth.v FORCE
	$(call stamp,$(SYNTH)/$(TOP).synth.v $(APPROVED) scripts/check_cell_list.tcl)

$(SYNTH)/cell_list.pass: $(SYNTH)/cell_list.hash
	$(CHECK_LIST) --report $(SYNTH)/cell_list.rpt --counts $(SYNTH)/cell_counts.rpt $(SYNTH)/$(TOP).synth.v \
	  || { cat $(SYNTH)/cell_list.rpt; exit 1; }
	cp $(SYNTH)/cell_list.rpt $@

synth: $(SYNTH)/cell_list.pass

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQ_NETLIST ?= $(SYNTH)/$(TOP).synth.v
EQ_DIR     := $(REAL_BUILD)/synth/eq/$(basename $(notdir $(EQ_NETLIST)))

$(EQ_DIR).hash: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_NETLIST) $(SYNTH)/stages/ladder.txt design.json $(RTL_FILES) tools/tools.mk tools/strip_port.tcl $(KIT)/views.hash,$(TOOL_VERSIONS))

$(EQ_DIR).pass: $(EQ_DIR).hash
	$(call check_equivalence,$(EQ_NETLIST),$(SYNTH)/stages,$(EQ_DIR))
	touch $@

eq: $(EQ_DIR).pass

eq-synth:
	$(MAKE) eq EQ_NETLIST=$(SYNTH)/$(TOP).synth.v
