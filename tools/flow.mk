# SYNTHESIS AND LAYOUT TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# The stock flow runs every layout step in laypnr, and starts from the netlist of gatesyn. Settings
# of laypnr's own come in by hooks of the first placement step and of global routing, and count
# among those stages' inputs.
place_hook = $(MCF_ROOT)/tools/layout_settings.tcl
route_hook = $(MCF_ROOT)/tools/route_settings.tcl
# The metal-only ECO holds the nets that it routes again to its layers by a setting of laypnr's own.
eco_route_hook = $(MCF_ROOT)/tools/eco_route_settings.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound, 30 ps, keeps
# every register within the 30 ps of the mean that sign-off allows on port paths, and 60 ps of slew
# at SS stays under the 60 ps that it allows at TT. The clock tree stage counts these among its inputs.
tree_args = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60

orfs_tools = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(1) PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(place_hook) \
             PRE_GLOBAL_ROUTE_TCL=$(route_hook) CTS_ARGS="$(tree_args)"

# Layout scripts of our own run in laypnr too.
pnr_run = $(LAYPNR) -exit -no_init

# The hand-off's constraints are read back in OpenSTA's sta, the timer inside sign-off. On the slice's
# netlist, sign-off's parasitics and the same SDC, laypnr gave the outputs up to 25 ps less setup slack
# than sign-off at SS, while sta matched every port to 0.1 ps.
STA ?= sta
sdc_timer_run = $(STA) -no_splash -no_init -exit

# SYNTHESIS
# $(call synthesize,TOP,SDC,SOURCES,FOLDER) writes FOLDER/TOP.v and its reports beside it. The sources are
# copied first, so the equivalence check later reads exactly the RTL that was built.
define synthesize
	@rm -rf $(4)/rtl && mkdir -p $(4)/rtl
	@cp $(3) $(4)/rtl/
	@echo $(addprefix $(4)/rtl/,$(notdir $(3))) > $(4)/sources.f
	$(GATESYN) --run-record $(4)/record.json $(MCF_ROOT)/tools/synth.tcl $(1) $(4) $(2) \
	  $(addprefix $(4)/rtl/,$(notdir $(3))) > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; false)
	grep -h "FLOW-040\|FLOW-042" $(4)/synth.log || true
endef

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one level below. The scan outputs are off both sides, and scan_en is held low.
EQCHECK_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                      $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

# $(call equivalence,LEVEL,LIBS,CLOCKS,JOB_LINES,DATABASE,FOLDER[,VARIANT,SYNTH]) proves the netlist of a
# level's DATABASE (3_place.odb or 6_final.odb) against its synthesized RTL in build/flow/LEVEL/FOLDER;
# LIBS are the views of its hardened blocks. VARIANT (default base) is the flow variant of the
# database, and SYNTH (default build/flow/LEVEL/synth) the synthesis whose sources and hints it reads.
eq_synth = $(if $(8),$(8),$(FLOW_BUILD)/$(1)/synth)
define equivalence
	rm -rf $(realpath $(FLOW_BUILD))/$(1)/$(6) && mkdir -p $(realpath $(FLOW_BUILD))/$(1)/$(6)/in
	cd $(realpath $(FLOW_BUILD))/$(1)/$(6) && RESULTS=$(realpath $(FLOW_BUILD))/$(1)/results/asap7/$(1)/$(if $(7),$(7),base) \
	  STAGE_DB=$(5) NETLIST=in/placed.v $(pnr_run) $(MCF_ROOT)/flow/netlist.tcl > netlist.log 2>&1
	cp -r $(eq_synth)/stages $(realpath $(FLOW_BUILD))/$(1)/$(6)/in/stages
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS) $(2)) \
	  --remove-port scan_out \
	  -o $(realpath $(FLOW_BUILD))/$(1)/$(6)/in/ref.v --findings $(realpath $(FLOW_BUILD))/$(1)/$(6)/findings.txt \
	  $$(cat $(eq_synth)/sources.f) > $(realpath $(FLOW_BUILD))/$(1)/$(6)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS) $(2)))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(3)]" "constants: {scan_en: 0}" $(4) \
	  "hints: [in/stages]" "budget_wall_s: 3600" "threads: 8" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(realpath $(FLOW_BUILD))/$(1)/$(6)/job.yaml
	cd $(realpath $(FLOW_BUILD))/$(1)/$(6) && $(EQCHECK) --config job.yaml > result.txt 2>&1; \
	  status=$$?; tail -5 result.txt; exit $$status
endef
comma := ,
space := $(eval) $(eval)
