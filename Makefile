# ----------------------------------------------------------------------------
# Makefile  Build of the Moguer-SCE block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := moguer_sce
THREADS      := 8

# Speed grade. Unset, make builds release 1.1's design at 943 ps in build/.
# GRADE=1g2 builds the 1.2 GHz grade (833 ps) in build/1g2, from the same
# RTL, outline, macros, grid and pins; flow/grade_1g2.mk holds its settings.
GRADES       := 1g2
GRADE        ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not a speed grade of this block; the grades are: $(GRADES))
endif
endif

# Functional ECO. ECO=rev2 patches the grade's finished layout for revision
# 2 in a build folder of its own (build/rev2, build/1g2/rev2), from the RTL
# and testbench patches in eco/rev2; flow/func_eco.mk holds its stages.
# ECO=rev3 patches revision 2's finished layout of the grade (build/rev3,
# build/1g2/rev3), or a derivative's (build/VARIANT/rev3), for revision 3,
# whose sources carry revision 2's patches and then its own.
ECOS         := rev2 rev3
ECO          ?=
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO=$(ECO) is not a revision of this block; the revisions are: $(ECOS))
endif
endif

# Derivative. VARIANT=compact lays revision 2 out anew from its RTL in the
# compact outline, through every stage, in build/compact; VARIANT=wide puts
# each fold buffer on four 256x256 macros in the block's outline, in
# build/wide; VARIANT=lowpower puts a clock gate in front of every macro,
# in the block's outline, in build/lowpower. Each one's settings by stage
# are in flow/variant_NAME.mk. A derivative takes no grade, and of the
# functional ECOs only those of the revisions after the one it carries.
VARIANTS     := compact wide lowpower
VARIANT      ?=
ifneq ($(VARIANT),)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT=$(VARIANT) is not a derivative of this block; the derivatives are: $(VARIANTS))
endif
ifneq ($(GRADE),)
$(error VARIANT=$(VARIANT) takes no GRADE)
endif
endif
# The revision whose patched sources a build reads: a functional ECO's own,
# or the one that a derivative carries
SOURCES_OF_compact  := rev2
SOURCES_OF_wide     := rev2
SOURCES_OF_lowpower := rev2
ECOS_OF_VARIANT     := rev3
ifneq ($(VARIANT),)
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS_OF_VARIANT)),)
$(error VARIANT=$(VARIANT) carries $(SOURCES_OF_$(VARIANT)); its functional ECOs are: $(ECOS_OF_VARIANT))
endif
endif
endif
SOURCE_REVISION     := $(if $(ECO),$(ECO),$(SOURCES_OF_$(VARIANT)))
# The revisions whose patches make a revision's sources, in order, and the
# revision whose finished layout its functional ECO patches on a grade
REVISION_CHAIN_rev2 := rev2
REVISION_CHAIN_rev3 := rev2 rev3
ECO_AFTER_rev3      := rev2

BASE_BUILD   := build$(if $(GRADE),/$(GRADE))$(if $(VARIANT),/$(VARIANT))
BUILD        := $(BASE_BUILD)$(if $(ECO),/$(ECO))
REAL_BUILD   := $(realpath build)$(if $(GRADE),/$(GRADE))$(if $(VARIANT),/$(VARIANT))$(if $(ECO),/$(ECO))
# The approved cell views serve every grade.
KIT          := build/kit
SYNTH        := $(BUILD)/synth
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The design description: design.json, or the revision's, which names the
# patched sources in the build folder
DESIGN       := design$(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT))$(if $(ECO),_$(ECO)).json
design_field = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(DESIGN)]]] $(1)]]' | tclsh)
RTL_FILES    := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
MACROS       := $(call design_field,macros)

# The sign-off configuration of the grade; the sign-off command writes its
# reports to build/signoff/NAME.
SIGNOFF_NAME   = $(TOP)$(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT))$(if $(ECO),_$(ECO))
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml

SDC_FILES     = $(SYNTH_SDC) constraints/func_mode.sdc constraints/shift.sdc constraints/common.sdc
APPROVED     := $(KIT)/approved_cells.txt
MACRO_COUNT  := $(if $(filter wide,$(VARIANT)),15,23)

.PHONY: all views synth eq eq-synth check-list test-cell-list FORCE
all: synth

include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of its inputs and settings and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new date.
# Each call writes its own temporary file, so that two builds side by side
# (the grades in CI) can stamp the shared cell views at once.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.$$$$$$$$; \
	 if cmp -s $@.$$$$$$$$ $@; then rm $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Design descriptions of the speed grades
# ----------------------------------------------------------------------------

# Each grade's design_GRADE.json, which its sign-off reads, is design.json
# with the core clock's period and target at the grade's; it is written by
# scripts/grade_design.py and committed. The check fails on any drift, and
# its test on a planted copy that lists other files.
GRADE_PERIOD_NS_1g2 := 0.833
GRADE_DESIGN         = python3 scripts/grade_design.py --design design.json --clock clk

.PHONY: grade-design check-grade-design test-grade-design
grade-design:
	@$(foreach grade,$(GRADES),$(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS_$(grade)) --sdc constraints/func_$(grade).sdc --out design_$(grade).json &&) true

check-grade-design:
	@$(foreach grade,$(GRADES),$(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS_$(grade)) --sdc constraints/func_$(grade).sdc --out design_$(grade).json --check &&) true

test-grade-design:
	@mkdir -p build/checks/grade_design
	@sed 's|"rtl/sce_sync.sv",|"rtl/sce_sync_old.sv",|' design_1g2.json > build/checks/grade_design/design_1g2.json
	@! $(GRADE_DESIGN) --period-ns 0.833 --sdc constraints/func_1g2.sdc --out build/checks/grade_design/design_1g2.json --check \
	   > build/checks/grade_design/bad.log
	@grep -q '^grade design: FAIL, .* differs from design.json at line 5$$' build/checks/grade_design/bad.log \
	   || { cat build/checks/grade_design/bad.log; exit 1; }
	@echo "test-grade-design: $$(cat build/checks/grade_design/bad.log)"

# ----------------------------------------------------------------------------
# Design descriptions of the revisions
# ----------------------------------------------------------------------------

# A revision's design description, for each grade, is the grade's with the
# sources patched in its build folder and its new bench runs. Each is
# written by scripts/eco_design.py and committed; the check fails on any
# drift, and its test on a planted copy that names the released bench.
ECO_TESTS_rev2 :=
ECO_TESTS_rev3 :=
ECO_DESIGN      = python3 scripts/eco_design.py
eco_tests_of    = $(foreach revision,$(REVISION_CHAIN_$(1)),$(ECO_TESTS_$(revision)))
eco_design_of   = design$(if $(2),_$(2))_$(1).json
eco_base_of     = design$(if $(2),_$(2)).json
eco_design_args = --design $(call eco_base_of,$(1),$(2)) --sources build$(if $(2),/$(2))/$(1)/src \
                  $(addprefix --test ,$(call eco_tests_of,$(1))) --out $(call eco_design_of,$(1),$(2))

# A derivative's design description is that of the revision that it
# carries, with the sources patched in its own build folder.
variant_design_args = --design design.json --sources build/$(1)$(if $(2),/$(2))/src \
                      $(addprefix --test ,$(call eco_tests_of,$(or $(2),$(SOURCES_OF_$(1))))) \
                      $(addprefix --add-file ,$(VARIANT_FILES_$(1))) $(addprefix --add-macro ,$(VARIANT_MACROS_$(1))) \
                      --out design_$(1)$(if $(2),_$(2)).json

# Modules that a derivative adds to the revision's sources, and its macros
VARIANT_FILES_wide     := rtl/sce_sram_256x256.sv
VARIANT_MACROS_wide    := fakeram7_256x256
VARIANT_FILES_lowpower := rtl/sce_macro_clock_gate.sv

.PHONY: eco-design check-eco-design test-eco-design
eco-design:
	@$(foreach eco,$(ECOS),$(foreach grade,_ $(GRADES),$(ECO_DESIGN) $(call eco_design_args,$(eco),$(filter-out _,$(grade))) &&)) true
	@$(foreach variant,$(VARIANTS),$(foreach eco,_ $(ECOS_OF_VARIANT),$(ECO_DESIGN) $(call variant_design_args,$(variant),$(filter-out _,$(eco))) &&)) true

check-eco-design:
	@$(foreach eco,$(ECOS),$(foreach grade,_ $(GRADES),$(ECO_DESIGN) $(call eco_design_args,$(eco),$(filter-out _,$(grade))) --check &&)) true
	@$(foreach variant,$(VARIANTS),$(foreach eco,_ $(ECOS_OF_VARIANT),$(ECO_DESIGN) $(call variant_design_args,$(variant),$(filter-out _,$(eco))) --check &&)) true

test-eco-design:
	@mkdir -p build/checks/eco_design
	@sed 's|"build/rev2/src/tb/moguer_sce_tb.sv"|"tb/moguer_sce_tb.sv"|' design_rev2.json > build/checks/eco_design/design_rev2.json
	@! $(ECO_DESIGN) $(subst --out design_rev2.json,--out build/checks/eco_design/design_rev2.json,$(call eco_design_args,rev2,)) --check \
	   > build/checks/eco_design/bad.log
	@grep -q '^eco design: FAIL, .* differs from design.json at line ' build/checks/eco_design/bad.log \
	   || { cat build/checks/eco_design/bad.log; exit 1; }
	@echo "test-eco-design: $$(cat build/checks/eco_design/bad.log)"

# ----------------------------------------------------------------------------
# Sources of a revision
# ----------------------------------------------------------------------------

# The released RTL and testbench stay as they are; a revision's patches are
# applied to a copy in its build folder, which its design description names.
# A derivative's own modules in variant/NAME/rtl then replace or join the
# revision's, and its patch in variant/NAME is applied last.
ECO_SOURCES  = $(BUILD)/src
ECO_PATCHES  = $(foreach revision,$(REVISION_CHAIN_$(SOURCE_REVISION)),eco/$(revision)/rtl.patch eco/$(revision)/tb.patch)
VARIANT_RTL  = $(if $(VARIANT),$(sort $(wildcard variant/$(VARIANT)/rtl/*.sv)))
VARIANT_PATCHES = $(if $(VARIANT),$(wildcard variant/$(VARIANT)/rtl.patch))

.PHONY: eco-sources
ifneq ($(SOURCE_REVISION),)
$(ECO_SOURCES)/patch.hash: FORCE
	$(call stamp,$(ECO_PATCHES) $(VARIANT_RTL) $(VARIANT_PATCHES) $(sort $(wildcard rtl/*.sv)) tb/moguer_sce_tb.sv $(sort $(wildcard tb/models/*.sv)))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/patch.hash
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)/tb
	cp -r rtl $(ECO_SOURCES)/
	cp -r tb/moguer_sce_tb.sv tb/models $(ECO_SOURCES)/tb/
	@for patch in $(ECO_PATCHES); do \
	   patch -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	 done
	$(if $(VARIANT_RTL),cp $(VARIANT_RTL) $(ECO_SOURCES)/rtl/)
	@for patch in $(VARIANT_PATCHES); do \
	   patch -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	 done
	touch $@

$(filter $(ECO_SOURCES)/%,$(RTL_FILES)): $(ECO_SOURCES)/applied ;

eco-sources: $(ECO_SOURCES)/applied
endif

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
# The approved list is hashed but not made here: callers run views first,
# so that a check of a built netlist never remakes the kit.
$(LIST_REPORT).hash: FORCE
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

$(SYNTH)/synth.hash: $(APPROVED) $(if $(SOURCE_REVISION),$(ECO_SOURCES)/applied) FORCE
	$(call stamp,$(DESIGN) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/views.hash,$(TOOL_VERSIONS))

$(SYNTH)/$(TOP).synth.v: $(SYNTH)/synth.hash
	$(call synthesize,$(SYNTH_SDC),$(SYNTH))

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
	$(call stamp,$(EQ_NETLIST) $(SYNTH)/stages/ladder.txt $(DESIGN) $(RTL_FILES) tools/tools.mk tools/strip_port.tcl $(KIT)/views.hash,$(TOOL_VERSIONS))

$(EQ_DIR).pass: $(EQ_DIR).hash
	$(call check_equivalence,$(EQ_NETLIST),$(SYNTH)/stages,$(EQ_DIR))
	touch $@

eq: $(EQ_DIR).pass

eq-synth:
	$(MAKE) eq EQ_NETLIST=$(SYNTH)/$(TOP).synth.v

# ----------------------------------------------------------------------------
# Scan shift and reset checks in simulation
# ----------------------------------------------------------------------------

CHECKS        := $(BUILD)/checks
CHECK_THREADS := 4
SIMULATOR     := tools/simulate.sh
KIT_MODELS    := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v
# A revision's or derivative's checks read the macro models of its own
# sources, where the patched models carry the read probe that the new ones use
MACRO_MODELS  := $(foreach macro,$(MACROS),$(if $(SOURCE_REVISION),$(ECO_SOURCES)/tb/models,tb/models)/$(macro).sv)
SIM_ARGUMENTS  = --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) \
                 --simulator $(SIMULATOR) --threads $(CHECK_THREADS)

SCAN_NETLIST  ?= $(BUILD)/flow/6_detail_place.v
SCAN_NAME      = $(basename $(notdir $(SCAN_NETLIST)))
CHECK_SCAN     = python3 scripts/check_scan_shift.py --top $(TOP) --chains 8 \
                 --bench tb/checks/scan_shift_tb.sv $(SIM_ARGUMENTS)

RESET_NETLIST ?= $(SYNTH)/$(TOP).synth.v
RESET_NAME     = $(basename $(notdir $(RESET_NETLIST)))
CHECK_RESET    = python3 scripts/check_reset_x.py --bench tb/checks/reset_x_tb.sv $(SIM_ARGUMENTS)

.PHONY: check-scan-shift test-scan-shift check-reset-x test-reset-x

check-scan-shift: $(if $(SOURCE_REVISION),$(ECO_SOURCES)/applied)
	$(CHECK_SCAN) --netlist $(SCAN_NETLIST) --build $(CHECKS)/scan_shift/$(SCAN_NAME) \
	  --report $(CHECKS)/scan_shift/$(SCAN_NAME).rpt

check-reset-x: $(if $(SOURCE_REVISION),$(ECO_SOURCES)/applied)
	$(CHECK_RESET) --design $(DESIGN) --build $(CHECKS)/reset_x/rtl --report $(CHECKS)/reset_x/rtl.rpt
	$(CHECK_RESET) --netlist $(RESET_NETLIST) --build $(CHECKS)/reset_x/$(RESET_NAME) \
	  --report $(CHECKS)/reset_x/$(RESET_NAME).rpt

# Each bad case gives, on its '// fails:' line, the failure that it must
# raise. A missing netlist and a zero time-out must end in an error.
# $(1) command, $(2) cases folder, $(3) report folder, $(4) target name
define expect_failures
	@for case in $(sort $(wildcard $(2)/*.v)); do \
	   name=$$(basename $$case .v); \
	   expected=$$(sed -n 's|^// fails: ||p' $$case); \
	   report=$(3)/bad_$$name.rpt; \
	   if $(1) --netlist $$case --build $(3)/bad_$$name --report $$report > /dev/null; then \
	     echo "$(4): $$name passed the check"; exit 1; \
	   fi; \
	   if grep -q '^error' $$report || ! grep -Eq "^failure .*$$expected" $$report; then \
	     echo "$(4): $$name did not fail on '$$expected'"; cat $$report; exit 1; \
	   fi; \
	   printf '$(4): %-14s %s\n' $$name "$$(grep -Em 1 "^failure .*$$expected" $$report | sed 's/^failure *//')"; \
	 done
	@! $(1) --netlist $(2)/absent.v --build $(3)/bad_absent --report $(3)/bad_absent.rpt > /dev/null
	@grep -q '^error .*absent.v' $(3)/bad_absent.rpt
	@! $(1) --netlist $(firstword $(sort $(wildcard $(2)/*.v))) --timeout 0 \
	  --build $(3)/bad_timeout --report $(3)/bad_timeout.rpt > /dev/null
	@grep -q '^error .*time-out' $(3)/bad_timeout.rpt
	@echo "$(4): a missing netlist and a time-out ended in errors"
endef

test-scan-shift:
	$(call expect_failures,$(CHECK_SCAN),tests/cases/scan_shift_bad,$(CHECKS)/scan_shift,test-scan-shift)

test-reset-x:
	$(call expect_failures,$(CHECK_RESET),tests/cases/reset_x_bad,$(CHECKS)/reset_x,test-reset-x)

# ----------------------------------------------------------------------------
# Testbench runs in the simulator
# ----------------------------------------------------------------------------

# Every run of the design description's bench, which must pass. With a
# revision, bench-released runs its bench on the RTL that it replaces (the
# released RTL for revision 2, revision 2's sources for revision 3), where
# each run must fail on the checks that the revision added.
RUN_BENCH = python3 scripts/run_bench.py --design $(DESIGN) --simulator $(SIMULATOR) --threads $(CHECK_THREADS) \
            --models $(if $(SOURCE_REVISION),$(ECO_SOURCES)/tb/models,tb/models) --kit-models $(KIT_MODELS)

.PHONY: bench bench-released
bench: $(if $(SOURCE_REVISION),$(ECO_SOURCES)/applied)
	$(RUN_BENCH) --build $(CHECKS)/bench/own --report $(CHECKS)/bench/own.rpt

REPLACED_SOURCES = $(if $(ECO_AFTER_$(ECO)),$(BASE_BUILD)$(if $(VARIANT),,/$(ECO_AFTER_$(ECO)))/src)
REPLACED_RTL     = $(if $(REPLACED_SOURCES),$(REPLACED_SOURCES)/rtl,rtl)

bench-released: $(if $(ECO),$(ECO_SOURCES)/applied)
	$(if $(ECO),,@echo "bench-released: set ECO to run a revision's bench on the RTL that it replaces"; exit 1)
	$(if $(REPLACED_SOURCES),@$(MAKE) --no-print-directory ECO=$(if $(VARIANT),,$(ECO_AFTER_$(ECO))) eco-sources > /dev/null)
	$(RUN_BENCH) --rtl-dir $(REPLACED_RTL) --expect-fail --build $(CHECKS)/bench/released --report $(CHECKS)/bench/released.rpt

# ----------------------------------------------------------------------------
# Derivatives against revision 2
# ----------------------------------------------------------------------------

# Every bench run on revision 2 and on the wide derivative, with the output
# ports compared at every clock edge; VARIANT=lowpower takes the low-power
# derivative in its place. The lockstep must fail on a copy of the wide
# derivative with the halves of a buffer's data input swapped, and so must
# the new buffer's unit bench. On the low-power derivative it must fail on
# a copy whose entry store bank 1 is clocked in bank 0's access cycles, and
# the gated wrappers' unit bench on a copy whose prefix table gate opens a
# cycle late. On a netlist scan_out is left out, since chains stitched by
# location end on other flops.
LOCKSTEP_VARIANT  = $(if $(filter lowpower,$(VARIANT)),lowpower,wide)
LOCKSTEP_DIR      = build/$(LOCKSTEP_VARIANT)/checks/lockstep
LOCKSTEP_NETLIST ?= build/$(LOCKSTEP_VARIANT)/flow/final.v
LOCKSTEP          = python3 scripts/lockstep.py --threads $(CHECK_THREADS)
LOCKSTEP_MODELS   = build/$(LOCKSTEP_VARIANT)/src/tb/models

# probes and planted fault, by derivative
LOCKSTEP_PROBES_wide    := tb/lockstep/sce_held_word_probe.sv
LOCKSTEP_FAULT_wide     := wide_swapped_halves
LOCKSTEP_FAULT_lowpower := lowpower_neighbour_enable
LOCKSTEP_COPY_wide      := swapped
LOCKSTEP_COPY_lowpower  := neighbour
LOCKSTEP_PROBES          = $(LOCKSTEP_PROBES_$(LOCKSTEP_VARIANT))
LOCKSTEP_COPY            = $(LOCKSTEP_DIR)/$(LOCKSTEP_COPY_$(LOCKSTEP_VARIANT))

# The gated wrappers' unit bench takes the kit's clock gate through its
# LVT alias.
UNIT_LOWPOWER    = build/lowpower/checks/unit
UNIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WRITE_ALIASES    = python3 -c 'import sys; sys.path.insert(0, "scripts"); from check_support import write_aliases; \
                   write_aliases(sys.argv[1], sys.argv[2:])'

.PHONY: lockstep-sources lockstep test-lockstep lockstep-netlist unit-wide test-unit-wide
.PHONY: unit-lowpower-sources unit-lowpower test-unit-lowpower
lockstep-sources:
	@$(MAKE) --no-print-directory VARIANT= ECO=rev2 eco-sources > /dev/null
	@$(MAKE) --no-print-directory VARIANT=wide eco-sources > /dev/null
	$(if $(filter lowpower,$(LOCKSTEP_VARIANT)),@$(MAKE) --no-print-directory VARIANT=lowpower eco-sources > /dev/null)

lockstep: lockstep-sources
	$(LOCKSTEP) --candidate design_$(LOCKSTEP_VARIANT).json --candidate-models $(LOCKSTEP_MODELS) \
	  $(if $(LOCKSTEP_PROBES),--candidate-extra $(LOCKSTEP_PROBES) )--build $(LOCKSTEP_DIR)/rtl --report $(LOCKSTEP_DIR)/rtl.rpt

test-lockstep: lockstep-sources
	python3 tests/faults/$(LOCKSTEP_FAULT_$(LOCKSTEP_VARIANT)).py --out $(LOCKSTEP_COPY)
	! $(LOCKSTEP) --run +test=workload --candidate $(LOCKSTEP_COPY)/design.json \
	  --candidate-models $(LOCKSTEP_COPY)/tb/models \
	  --build $(LOCKSTEP_COPY)/run > $(LOCKSTEP_COPY).log
	@grep -q '^lockstep: FAIL' $(LOCKSTEP_COPY).log && grep -q 'first difference on' $(LOCKSTEP_COPY).log \
	  || { tail -n 20 $(LOCKSTEP_COPY).log; exit 1; }
	@echo "test-lockstep: $$(grep -m 1 'first difference on' $(LOCKSTEP_COPY).log)"

lockstep-netlist: lockstep-sources
	$(LOCKSTEP) --candidate design_$(LOCKSTEP_VARIANT).json --candidate-models $(LOCKSTEP_MODELS) \
	  --candidate-sources $(LOCKSTEP_NETLIST) --no-scan-out --from-ns 20 --timeout 900 \
	  --build $(LOCKSTEP_DIR)/netlist --report $(LOCKSTEP_DIR)/netlist.rpt

unit-wide: lockstep-sources
	UNIT_BUILD=$(abspath build)/wide/checks/unit tb/unit/run.sh sce_fold_buffer_wide

test-unit-wide: lockstep-sources
	python3 tests/faults/wide_swapped_halves.py --out build/wide/checks/unit_swapped
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique -j 4 \
	  --top-module sce_fold_buffer_wide_tb -f build/wide/checks/unit_swapped/unit/files.f \
	  --Mdir build/wide/checks/unit_swapped/obj -o sim > build/wide/checks/unit_swapped/build.log 2>&1
	! build/wide/checks/unit_swapped/obj/sim +verilator+seed+1 > build/wide/checks/unit_swapped/run.log 2>&1
	@grep -q '^UNIT FAIL' build/wide/checks/unit_swapped/run.log || { tail -n 5 build/wide/checks/unit_swapped/run.log; exit 1; }
	@echo "test-unit-wide: $$(grep -m 1 '^UNIT FAIL' build/wide/checks/unit_swapped/run.log)"

unit-lowpower-sources:
	@$(MAKE) --no-print-directory VARIANT=lowpower eco-sources > /dev/null
	@mkdir -p $(UNIT_LOWPOWER)
	@$(WRITE_ALIASES) $(UNIT_LOWPOWER)/cell_aliases.v $(UNIT_CELL_MODELS)

# The bench runs in Verilator as the other unit benches, then in four
# states, where an X on the macro clock or on held read data shows.
unit-lowpower: unit-lowpower-sources
	UNIT_BUILD=$(abspath $(UNIT_LOWPOWER)) tb/unit/run.sh sce_sram_gated
	$(SIMULATOR) tb/unit/sce_sram_gated/files.f sce_sram_gated_tb 1 $(CHECK_THREADS) \
	  > $(UNIT_LOWPOWER)/sce_sram_gated_four_state.log 2>&1
	@[ "$$(tail -n 1 $(UNIT_LOWPOWER)/sce_sram_gated_four_state.log)" = "UNIT PASS" ] \
	  || { tail -n 5 $(UNIT_LOWPOWER)/sce_sram_gated_four_state.log; exit 1; }
	@grep '^[0-9]* checks over' $(UNIT_LOWPOWER)/sce_sram_gated.log $(UNIT_LOWPOWER)/sce_sram_gated_four_state.log

test-unit-lowpower: unit-lowpower-sources
	python3 tests/faults/lowpower_late_enable.py --out build/lowpower/checks/unit_late
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique -j 4 \
	  --top-module sce_sram_gated_tb -f build/lowpower/checks/unit_late/unit/files.f \
	  --Mdir build/lowpower/checks/unit_late/obj -o sim > build/lowpower/checks/unit_late/build.log 2>&1
	! build/lowpower/checks/unit_late/obj/sim +verilator+seed+1 > build/lowpower/checks/unit_late/run.log 2>&1
	@grep -q '^UNIT FAIL' build/lowpower/checks/unit_late/run.log || { tail -n 5 build/lowpower/checks/unit_late/run.log; exit 1; }
	! $(SIMULATOR) build/lowpower/checks/unit_late/unit/files.f sce_sram_gated_tb 1 $(CHECK_THREADS) \
	  > build/lowpower/checks/unit_late/four_state.log 2>&1
	@grep -q '^UNIT FAIL' build/lowpower/checks/unit_late/four_state.log \
	  || { tail -n 5 build/lowpower/checks/unit_late/four_state.log; exit 1; }
	@echo "test-unit-lowpower: $$(grep -m 1 '^UNIT FAIL' build/lowpower/checks/unit_late/run.log)," \
	  "four states: $$(grep -m 1 '^UNIT FAIL' build/lowpower/checks/unit_late/four_state.log)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
# The shift constraints are written once, at SS. The abstract's M9
# obstruction is then cut back from the supply straps, so that the chip's
# grid can reach them through V9. The first line of each view names the
# target that makes it, in place of the writer's own.
VIEW_DIR      := $(BUILD)/views
VIEW_CORNERS  := SS TT FF
VIEW_SESSIONS := SS:func SS:shift TT:func FF:func
VIEW_HEADER   := Generated by make handoff from the routed layout; do not edit

.PHONY: handoff
handoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.spef
	@mkdir -p $(VIEW_DIR)/lists
	@for session in $(VIEW_SESSIONS); do \
	   corner=$${session%%:*}; mode=$${session##*:}; \
	   VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl \
	     > $(VIEW_DIR)/views_$${corner}_$$mode.log 2>&1 \
	     || { tail -n 30 $(VIEW_DIR)/views_$${corner}_$$mode.log; exit 1; }; \
	   echo "handoff: $$corner $$mode"; \
	 done
	@python3 flow/abstract_supply_access.py $(VIEW_DIR)/moguer_sce.lef
	@sed -i '1c\# $(VIEW_HEADER)' $(VIEW_DIR)/moguer_sce.lef $(VIEW_DIR)/moguer_sce_func.sdc $(VIEW_DIR)/moguer_sce_shift.sdc
	@sed -i '1c\/* $(VIEW_HEADER) */' $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/moguer_sce_$(corner).lib)
	@for netlist in $(LIST_NETLISTS); do \
	   $(MAKE) --no-print-directory check-list NETLIST=$$netlist > /dev/null \
	     || echo "handoff: $$netlist fails the list check"; \
	 done
	@cp $(foreach netlist,$(LIST_NETLISTS),$(SYNTH)/lists/$(subst /,_,$(netlist)).rpt) $(VIEW_DIR)/lists/
	@grep -H 'outside list\|SLVT share' $(VIEW_DIR)/lists/*.rpt
	@ls $(VIEW_DIR)

# The abstract and the timing models of the released layout are committed.
# A speed grade or a revision commits its own timing models in views/GRADE,
# views/ECO or views/GRADE_ECO; its abstract must equal release 1.1's, which
# its sign-off compares, so none is copied. A derivative has an outline and
# pins of its own, and commits its abstract too, in views/VARIANT.
VIEW_VARIANT    = $(subst $(space),_,$(strip $(GRADE) $(VARIANT) $(ECO)))
COMMITTED_VIEWS = views$(if $(VIEW_VARIANT),/$(VIEW_VARIANT))

release-views: handoff
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(if $(VIEW_VARIANT),$(if $(VARIANT),$(if $(ECO),,$(VIEW_DIR)/moguer_sce.lef)),$(VIEW_DIR)/moguer_sce.lef) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/moguer_sce_$(corner).lib) $(COMMITTED_VIEWS)/

# A derivative that takes the block's place in the strip keeps release 1.1's
# abstract pins, supplies and outline, while its obstructions follow its own
# layout, and revision 3 keeps the pins of the layout that it patches. The
# comparison must fail on a pin moved by one track.
LEF_PINS_REFERENCE = views/$(if $(filter compact,$(VARIANT)),compact/)$(TOP).lef
LEF_PINS_KEPT      = wide lowpower
LEF_PINS_ECOS      = rev3

.PHONY: check-lef-pins test-lef-pins
check-lef-pins:
	python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(VIEW_DIR)/$(TOP).lef

test-lef-pins:
	@mkdir -p $(CHECKS)/lef_pins
	@awk '/^  PIN tr_out_ready$$/ {pin = 1} pin && /^ *RECT / {$$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); pin = 0} {print}' \
	   $(LEF_PINS_REFERENCE) > $(CHECKS)/lef_pins/moved_pin.lef
	@! python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(CHECKS)/lef_pins/moved_pin.lef > $(CHECKS)/lef_pins/moved_pin.log
	@grep -q '^compare lef pins: pin tr_out_ready differs$$' $(CHECKS)/lef_pins/moved_pin.log \
	   || { cat $(CHECKS)/lef_pins/moved_pin.log; exit 1; }
	@! python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(CHECKS)/lef_pins/absent.lef > $(CHECKS)/lef_pins/absent.log
	@grep -q '^compare lef pins: error: cannot read' $(CHECKS)/lef_pins/absent.log || { cat $(CHECKS)/lef_pins/absent.log; exit 1; }
	@echo "test-lef-pins: $$(grep FAIL $(CHECKS)/lef_pins/moved_pin.log); a missing abstract ended in an error"

# The views are read back as the chip reads them. Port budgets count from
# the mean clock arrivals that the sign-off run reports.
VIEWS         ?= $(VIEW_DIR)
VIEW_SDC      ?= $(VIEWS)/$(TOP)_func.sdc
VIEW_ARRIVALS ?= build/signoff/$(SIGNOFF_NAME)/report.json
VIEWS_BAD     := tests/cases/views_bad
VIEWS_BASE    := $(VIEWS_BAD)/base

.PHONY: check-views test-check-views
check-views:
	@mkdir -p $(CHECKS)/views
	python3 scripts/check_views.py --top $(TOP) --lef $(VIEWS)/$(TOP).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
	  --netlist $(VIEWS)/$(TOP).v --handoff-sdc $(VIEW_SDC) --sdc $(FLOW_SDC) \
	  --interface doc/interface.rst --outline $(OUTLINE_FILE) --arrivals $(VIEW_ARRIVALS) \
	  --report $(CHECKS)/views/check_views.rpt

# The small block in $(VIEWS_BASE) passes. Each bad case stands in for one of
# its views, chosen by the file's extension, and its 'fails:' line gives the
# failure that it must raise.
# $(1) LEF, $(2) SS Liberty, $(3) netlist, $(4) hand-off SDC
check_base_views = python3 scripts/check_views.py --top $(TOP) --lef $(1) \
  --liberty $(2) $(VIEWS_BASE)/$(TOP)_TT.lib $(VIEWS_BASE)/$(TOP)_FF.lib --netlist $(3) --handoff-sdc $(4) \
  --sdc $(VIEWS_BASE)/func.sdc --interface $(VIEWS_BASE)/interface.rst --outline $(VIEWS_BASE)/outline.mk \
  --arrivals $(VIEWS_BASE)/report.json

test-check-views:
	@mkdir -p $(CHECKS)/views
	@$(call check_base_views,$(VIEWS_BASE)/$(TOP).lef,$(VIEWS_BASE)/$(TOP)_SS.lib,$(VIEWS_BASE)/$(TOP).v,$(VIEWS_BASE)/$(TOP).sdc) \
	   > $(CHECKS)/views/base.rpt || { echo "test-check-views: the base views failed"; grep '^FAIL' $(CHECKS)/views/base.rpt; exit 1; }
	@for case in $(sort $(wildcard $(VIEWS_BAD)/*.*)); do \
	   name=$$(basename $$case); \
	   expected=$$(sed -n 's|^[#/* ]*fails: \(.*\)|\1|p' $$case | head -n 1 | sed 's| \*/$$||'); \
	   [ -n "$$expected" ] || { echo "test-check-views: $$name has no 'fails:' line"; exit 1; }; \
	   lef=$(VIEWS_BASE)/$(TOP).lef; lib=$(VIEWS_BASE)/$(TOP)_SS.lib; netlist=$(VIEWS_BASE)/$(TOP).v; sdc=$(VIEWS_BASE)/$(TOP).sdc; \
	   case $$case in *.lef) lef=$$case;; *.lib) lib=$$case;; *.v) netlist=$$case;; *.sdc) sdc=$$case;; esac; \
	   report=$(CHECKS)/views/bad_$$name.rpt; \
	   if $(call check_base_views,$$lef,$$lib,$$netlist,$$sdc) > $$report; then \
	     echo "test-check-views: $$name passed the check"; exit 1; \
	   fi; \
	   if ! grep '^FAIL' $$report | grep -qF -- "$$expected"; then \
	     echo "test-check-views: $$name did not fail on '$$expected'"; grep '^FAIL' $$report; exit 1; \
	   fi; \
	   printf 'test-check-views: %-20s %s\n' $$name "$$(grep '^FAIL' $$report | grep -F -m 1 -- "$$expected" | cut -c7-)"; \
	 done
	@! $(call check_base_views,$(VIEWS_BAD)/absent.lef,$(VIEWS_BASE)/$(TOP)_SS.lib,$(VIEWS_BASE)/$(TOP).v,$(VIEWS_BASE)/$(TOP).sdc) \
	   > $(CHECKS)/views/bad_absent.rpt
	@grep -q '^FAIL  read/lef .*cannot read .*absent.lef' $(CHECKS)/views/bad_absent.rpt
	@echo "test-check-views: a missing abstract ended in a failure"

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, the sign-off command, and the
# project's own checks on every netlist. A failing own check is reported
# and the rest still run, so one pass shows every miss. RECORD=1 writes the
# run's figures to runs/signoff.csv.
LIST_NETLISTS = $(SYNTH)/$(TOP).synth.v \
                $(if $(ECO),$(FLOW_DIR)/12_eco_patch.v $(FLOW_DIR)/13_eco_repair.v, \
                  $(FLOW_DIR)/5_scan_stitch.v $(FLOW_DIR)/7_clock_tree.v $(FLOW_DIR)/9_detail_route.v) \
                $(FLOW_DIR)/final.v

.PHONY: signoff release-views
signoff: synth gds handoff
	@status=0; \
	 signoff run $(SIGNOFF_CONFIG) $(if $(RECORD),--record) || status=1; \
	 for netlist in $(LIST_NETLISTS); do \
	   $(MAKE) --no-print-directory check-list NETLIST=$$netlist || status=1; \
	 done; \
	 $(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) --no-print-directory check-reset-x RESET_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	 $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/final.def || status=1; \
	 $(MAKE) --no-print-directory check-views || status=1; \
	 $(if $(filter $(VARIANT),$(LEF_PINS_KEPT))$(filter $(ECO),$(LEF_PINS_ECOS)),$(MAKE) --no-print-directory check-lef-pins || status=1;) \
	 $(if $(filter $(VARIANT),$(CLOCK_SLEW_CHECKED)),$(MAKE) --no-print-directory check-clock-slew test-clock-slew || status=1;) \
	 exit $$status

# A derivative whose plan holds every clock pin to the clock slew limit at
# every corner, macros' and gates' included
CLOCK_SLEW_CHECKED = lowpower

# ----------------------------------------------------------------------------
# The grades side by side
# ----------------------------------------------------------------------------

# After both grades' sign-off runs and hand-off views: their main figures in
# one table, runs/grade_compare.rst, which is committed with the records.
.PHONY: grade-compare
grade-compare:
	python3 scripts/grade_compare.py --names "Release 1.1, 943 ps" "Grade 1.2 GHz, 833 ps" \
	  --reports build/signoff/$(TOP)/report.json build/signoff/$(TOP)_1g2/report.json \
	  --lists build/views/lists build/1g2/views/lists --builds build build/1g2 \
	  --figures build/flow/11_finish.figures build/1g2/flow/11_finish.figures \
	  --command "make grade-compare (scripts/grade_compare.py)" --out runs/grade_compare.rst

# After the sign-off runs and hand-off views of both grades and both
# revisions: their main figures side by side, runs/revision_2_compare.rst,
# which is committed with the records.
eco_column = --column "$(1)" build/signoff/$(2)/report.json $(3)/views/lists $(3) $(3)/flow/$(4).figures

.PHONY: eco-compare
eco-compare:
	python3 scripts/eco_compare.py \
	  $(call eco_column,Release 1.1,$(TOP),build,11_finish) \
	  $(call eco_column,Revision 2 at 943 ps,$(TOP)_rev2,build/rev2,14_eco_finish) \
	  $(call eco_column,Grade 1.2 GHz,$(TOP)_1g2,build/1g2,11_finish) \
	  $(call eco_column,Revision 2 at 833 ps,$(TOP)_1g2_rev2,build/1g2/rev2,14_eco_finish) \
	  --command "make eco-compare (scripts/eco_compare.py)" --out runs/revision_2_compare.rst

# After revision 2's and the low-power derivative's sign-off runs and
# hand-off views: their main figures side by side with the power's parts
# and the macros' clock edges that the power implies against those that
# the bench counts on the workload run (every edge of every macro in
# revision 2, and their accesses behind the gates), runs/lowpower_compare.rst.
.PHONY: lowpower-compare
lowpower-compare:
	python3 scripts/eco_compare.py --memories --power-parts --macro-edges 1509950 43147 \
	  $(call eco_column,Revision 2 at 943 ps,$(TOP)_rev2,build/rev2,14_eco_finish) \
	  $(call eco_column,Low-power at 943 ps,$(TOP)_lowpower,build/lowpower,11_finish) \
	  --command "make lowpower-compare (scripts/eco_compare.py)" --out runs/lowpower_compare.rst

# After the sign-off runs and hand-off views of revision 2 at 943 ps and of
# the compact derivative: their main figures side by side,
# runs/compact_compare.rst, which is committed with the records.
.PHONY: compact-compare
compact-compare:
	python3 scripts/eco_compare.py --outline \
	  $(call eco_column,Revision 2 at 943 ps,$(TOP)_rev2,build/rev2,14_eco_finish) \
	  $(call eco_column,Compact at 943 ps,$(TOP)_compact,build/compact,11_finish) \
	  --command "make compact-compare (scripts/eco_compare.py)" --out runs/compact_compare.rst

# After revision 2's and the wide derivative's sign-off runs and hand-off
# views: their main figures side by side, runs/wide_compare.rst.
.PHONY: wide-compare
wide-compare:
	python3 scripts/eco_compare.py --memories \
	  $(call eco_column,Revision 2 at 943 ps,$(TOP)_rev2,build/rev2,14_eco_finish) \
	  $(call eco_column,Wide at 943 ps,$(TOP)_wide,build/wide,11_finish) \
	  --command "make wide-compare (scripts/eco_compare.py)" --out runs/wide_compare.rst

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh
