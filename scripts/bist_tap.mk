# Memory BIST through the TAP

CHECKS_BUILD     ?= build/checks
TCLSH            ?= tclsh
BIST_TAP_HOOK    ?= tools/bistsim.sh
BIST_TAP_TOP     ?= build/rbp_top/final.v
BIST_TAP_PORT    ?= build/rbp_port/final.v
BIST_TAP_MACROS  ?= rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v
BIST_TAP_MODELS  ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v tb/models/ICGx1_ASAP7_75t_L.v
BIST_TAP_FAULT   ?= u_port3.u_way1
BIST_TAP_TIMEOUT ?= 300
BIST_TAP_CUT      = $(CHECKS_BUILD)/bist_tap_cut

BIST_TAP_RUN = SIM="$(SIM)" $(TCLSH) scripts/bist_tap.tcl -hook $(BIST_TAP_HOOK) -macros "$(BIST_TAP_MACROS)" \
  -models "$(BIST_TAP_MODELS)" -fault $(BIST_TAP_FAULT) -timeout $(BIST_TAP_TIMEOUT)

.PHONY: check-bist-tap check-bist-tap-cases

# Run BIST from the TAP on the final netlists, with good SRAMs and with one faulted
check-bist-tap:
	@$(BIST_TAP_RUN) -netlist "$(BIST_TAP_TOP) $(BIST_TAP_PORT)" -work $(CHECKS_BUILD)/bist_tap

# Run it on a copy of the top whose partitions' bist_fail outputs are cut and read as 0
# The top's end of each cut net becomes tri0, so a failing partition reads as passing.
check-bist-tap-cases:
	$(if $(value expect_fail),,$(error expect_fail is not defined, include scripts/checks.mk too))
	@rm -rf $(BIST_TAP_CUT) && mkdir -p $(BIST_TAP_CUT)
	@nets=$$(sed -n 's/^ *\.bist_fail(\([A-Za-z_][A-Za-z0-9_]*\)),*$$/\1/p' $(BIST_TAP_TOP)); \
	  edits='s/\.bist_fail([^()]*)/.bist_fail()/'; \
	  for net in $$nets; do edits="$$edits;s/^\( *\)wire $$net;$$/\1tri0 $$net;/"; done; \
	  sed "$$edits" $(BIST_TAP_TOP) > $(BIST_TAP_CUT)/rbp_top.v; \
	  cut=$$(grep -c '^ *tri0 ' $(BIST_TAP_CUT)/rbp_top.v); \
	  echo "bist tap: $$cut bist_fail nets cut in $(BIST_TAP_CUT)/rbp_top.v"; \
	  test "$$cut" -eq 8
	$(call expect_fail,$(BIST_TAP_RUN) -netlist "$(BIST_TAP_CUT)/rbp_top.v $(BIST_TAP_PORT)" -work $(BIST_TAP_CUT),the BIST check with the partitions' fail outputs cut)
