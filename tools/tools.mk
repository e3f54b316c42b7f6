# ----------------------------------------------------------------------------
# tools.mk  Synthesis and equivalence commands
# ----------------------------------------------------------------------------

comma := ,
empty :=
space := $(empty) $(empty)

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; eqcheck --version 2>&1 | head -n 1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)
export PNR_HOOKS = tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# $(1) constraints, $(2) output folder
define synthesize
	@mkdir -p $(2)
	rm -f $(2)/$(TOP).synth.v
	/usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o $(2)/synth.time \
	  gatesyn --run-record $(2)/synth.run.json $(SYNTH_SCRIPT) \
	  $(DESIGN) $(KIT) $(PLATFORM_DIR) $(1) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(2)/synth.log
	@cat $(2)/synth.time
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_LIBS = $(sort $(wildcard $(realpath $(KIT))/lib/*_SS_*)) \
          $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_WALL_SECONDS := 3600

# $(1) netlist, $(2) stages of its synthesis, $(3) real working folder
define check_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --remove-port scan_out -o $(3)/in/ref.v --findings $(3)/in/ref.findings \
	  $(RTL_FILES) > $(3)/ref.log 2>&1 || { tail -n 20 $(3)/ref.log; exit 1; }
	tclsh tools/strip_port.tcl $(TOP) scan_out $(1) $(3)/in/net.v
	cp -r $(2) $(3)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_SECONDS)"; \
	  echo "report_json: report.json"; \
	} > $(3)/job.yaml
	cd $(3) && /usr/bin/time -f '%e s wall, %M kB peak' -o eq.time \
	  eqcheck --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eq.log; cat eq.time; exit $$status
endef
