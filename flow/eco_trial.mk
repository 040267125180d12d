# Metal-only trial round on the spares of each level's final layout

ECO_TRIAL_BUILD ?= $(LAYOUT_BUILD)/eco_trial
ECO_TRIAL_REACH ?= 10
ECO_TRIAL_GATES_rbp_port ?= spare_g05_NAND2x1_1 spare_g09_NOR2x1_0 spare_g18_AOI21x1_0
ECO_TRIAL_GATES_rbp_top  ?= spare_g02_NAND2x1_1 spare_g06_NOR2x1_0 spare_g10_AOI21x1_0
ECO_TRIAL_TAP            ?= spare_tap_INVx1_2 spare_tap_BUFx8_0
# registers that the first planned ECO moves to the falling edge of TCK
ECO_TRIAL_FALLING        ?= u_tap.ir_q* u_bist.request_q* u_bist.result_valid_q* u_bist.result_aborted_q* u_bist.result_fail_q*

# Run the round on a level's final layout: $(1) level
define eco_trial_round
	@mkdir -p $(dir $@)logs
	@echo "eco trial: $(1) from $<"
	@DESIGN=$(1) SETTINGS=flow/$(1).tcl SDC_FILE=$(if $(filter rbp_top,$(1)),$(TOP_SDC),$(PORT_SDC)) \
	  STAGE_INPUT=$< STAGE_OUTPUT=$(basename $@) REPORT_DIR=$(dir $@)reports CLOCK_TREE_BUILT=1 \
	  ECO_TRIAL_GATES="$(ECO_TRIAL_GATES_$(1))" ECO_TRIAL_REACH=$(ECO_TRIAL_REACH) \
	  METAL_ONLY_ROUTE_ARGS="$(PNR_METAL_ONLY_ROUTE_ARGS)" WIRING_CHECK="$(PNR_WIRING_CHECK)" \
	  $(if $(filter rbp_top,$(1)),ECO_TRIAL_TAP="$(ECO_TRIAL_TAP)" ECO_TRIAL_FALLING="$(ECO_TRIAL_FALLING)") \
	  $(PNR) -exit -no_init flow/scripts/eco_trial.tcl > $(dir $@)logs/trial.log 2>&1 \
	  || { tail -30 $(dir $@)logs/trial.log; rm -f $@; exit 1; }
	@grep -h "^eco trial:\|^route:\|^worst slack\|Number of violations = " $(dir $@)logs/trial.log
	@if grep -h "DRT-1231" $(dir $@)logs/trial.log; then echo "eco trial: pins without access above"; rm -f $@; exit 1; fi
endef

# Move one rewired spare by a site in a copy of the round's DEF: $(1) level
define eco_trial_moved
	@cell=$(firstword $(ECO_TRIAL_GATES_$(1))); \
	  site=$$(awk '$$1 == "ROW" { print $$(NF - 2); exit }' $<); \
	  awk -v cell=$$cell -v site=$$site '$$1 == "-" && $$2 == cell && $$4 == "+" { $$7 += site; moved++ } \
	    { print } END { exit moved != 1 }' $< > $@ \
	  || { echo "eco trial: $$cell not found once in $<"; rm -f $@; exit 1; }; \
	  echo "eco trial: $$cell moved by $$site dbu in $@"
endef

# Print the frozen check's status and figures from a sign-off report
ECO_TRIAL_FIGURES = $(PYTHON_EXE) -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
  print("eco trial: frozen " + check["status"] + ", " + ", ".join(name + " " + str(figure["value"]) for name, figure in check["figures"].items()))'

# Judge the round with sign-off's frozen check, and show the check failing on the moved copy
# for the moved cell: $(1) level, $(2) its short name
define eco_trial_frozen
	@echo "sign-off: frozen, $(1) trial against its final layout"
	@$(SIGNOFF) run signoff/eco_trial_$(2).toml --only frozen -D trial=$(ECO_TRIAL_BUILD)/$(1)/trial --out build/signoff/eco_trial_$(2)
	@$(ECO_TRIAL_FIGURES) build/signoff/eco_trial_$(2)/report.json
	@echo "sign-off: frozen, $(1) trial with a spare moved by a site"
	$(call expect_fail,$(SIGNOFF) run signoff/eco_trial_$(2).toml --only frozen -D trial=$(ECO_TRIAL_BUILD)/$(1)/moved \
	  --out build/signoff/eco_trial_$(2)_moved,the frozen check of the $(1) trial with a spare moved)
	@figures=$$($(ECO_TRIAL_FIGURES) build/signoff/eco_trial_$(2)_moved/report.json); echo "$$figures"; \
	  echo "$$figures" | grep -q "frozen fail, .*cells_moved 1," || { echo "eco trial: the moved copy failed, but not on one moved cell"; exit 1; }
endef

$(ECO_TRIAL_BUILD)/rbp_port/trial.odb: export MACRO_LEFS = $(SRAM_LEFS)
$(ECO_TRIAL_BUILD)/rbp_port/trial.odb: export TIMING_LIBS = $(CELL_LIBS) $(SRAM_LIBS)
$(ECO_TRIAL_BUILD)/rbp_port/trial.odb: $(PORT_BUILD)/final.odb flow/scripts/eco_trial.tcl flow/scripts/routed.tcl flow/scripts/pin_edge.tcl
	$(call eco_trial_round,rbp_port)

$(ECO_TRIAL_BUILD)/rbp_top/trial.odb: export MACRO_LEFS = $(SRAM_LEFS) $(PORT_BUILD)/rbp_port.lef
$(ECO_TRIAL_BUILD)/rbp_top/trial.odb: export TIMING_LIBS = $(CELL_LIBS) $(SRAM_LIBS) $(PORT_BUILD)/rbp_port_ss.lib
$(ECO_TRIAL_BUILD)/rbp_top/trial.odb: $(TOP_BUILD)/final.odb $(PORT_BUILD)/rbp_port.lef $(PORT_BUILD)/rbp_port_ss.lib \
  flow/scripts/eco_trial.tcl flow/scripts/routed.tcl flow/scripts/pin_edge.tcl
	$(call eco_trial_round,rbp_top)

$(ECO_TRIAL_BUILD)/%/trial.def: $(ECO_TRIAL_BUILD)/%/trial.odb ;

$(ECO_TRIAL_BUILD)/%/moved.def: $(ECO_TRIAL_BUILD)/%/trial.def
	$(call eco_trial_moved,$*)

.PHONY: eco-trial eco-trial-port eco-trial-top
eco-trial: eco-trial-port eco-trial-top

eco-trial-port: $(ECO_TRIAL_BUILD)/rbp_port/trial.def $(ECO_TRIAL_BUILD)/rbp_port/moved.def
	$(call eco_trial_frozen,rbp_port,port)

eco-trial-top: $(ECO_TRIAL_BUILD)/rbp_top/trial.def $(ECO_TRIAL_BUILD)/rbp_top/moved.def port-views
	$(call eco_trial_frozen,rbp_top,top)
