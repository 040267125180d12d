# Tool commands of the flow

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4

# Procedures of the layout flow that use the router's own commands
export LAYOUT_HOOKS := tools/layout_hooks.tcl
TOOL_LIBS     = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Router options and wiring check of a metal-only round on a routed layout. The router's own
# antenna cure may add cells, so it is held to metal bridges, and check_wiring counts the
# opens, dead ends and rings that the round leaves.
PNR_METAL_ONLY_ROUTE_ARGS ?= -bridge_antennas
PNR_WIRING_CHECK          ?= check_wiring -verbose

# Synthesis of one level
# The netlist is replaced only when it comes out different, so that layout starts again only then.
build/%/synth.done: build/stamps/synth_%.sha
	@mkdir -p $(dir $@)
	@echo "synthesis: $*"
	@$(SYNTH) tools/synth.tcl $* $(dir $@)synth.new.v > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(dir $@)synth.log | sed 's/^Note: \[FLOW-040\] /synthesis: /'
	@if cmp -s $(dir $@)synth.new.v $(dir $@)synth.v; then rm -f $(dir $@)synth.new.v; else mv -f $(dir $@)synth.new.v $(dir $@)synth.v; fi
	@touch $@

build/%/synth.v: build/%/synth.done ;

.PRECIOUS: build/%/synth.done

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Equivalence of the partition's placed netlist with its RTL
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. Scan is held off and the scan outputs are dropped.
EQ_WORK     = $(realpath build/rbp_port)/eqcheck
EQ_REF_LIBS = $(foreach vt,LVT SLVT,$(TOOL_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(TOOL_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(TOOL_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(TOOL_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(TOOL_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(TOOL_LIBS)/fakeram_256x64.lib $(TOOL_LIBS)/fakeram_256x128.lib
EQ_NET_LIBS = $(CELL_LIBS) $(SRAM_LIBS)

comma := ,
empty :=
space := $(empty) $(empty)

build/rbp_port/equivalence.pass: $(EQ_PLACED).odb build/rbp_port/synth.v build/stamps/rtl_rbp_port.sha tools/eqcheck_netlist.tcl
	@echo "equivalence: $(EQ_PLACED).odb against the RTL"
	@test -n "$(realpath build/rbp_port)"
	@rm -rf $(EQ_WORK) $@ && mkdir -p $(EQ_WORK)/in
	@EQ_DATABASE=$(EQ_PLACED).odb EQ_NETLIST=$(EQ_WORK)/in/placed.v \
	  $(PNR) -exit tools/eqcheck_netlist.tcl > $(EQ_WORK)/netlist.log 2>&1 || { tail -20 $(EQ_WORK)/netlist.log; exit 1; }
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' $(EQ_WORK)/in/placed.v > $(EQ_WORK)/in/net.v
	@! grep -q "output.*scan_out" $(EQ_WORK)/in/net.v || { echo "equivalence: scan_out is still a port of the placed netlist"; exit 1; }
	@$(SYNTH) ref --top rbp_port $(addprefix --lib ,$(EQ_REF_LIBS)) --remove-port scan_out \
	  -o $(EQ_WORK)/in/ref.v --findings $(EQ_WORK)/in/ref.findings -I rtl $(PORT_RTL) > $(EQ_WORK)/ref.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	@cp -r build/rbp_port/stages $(EQ_WORK)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'rbp_port'"; \
	   echo "verilog_design2_top: 'rbp_port'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQ_NET_LIBS))))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQ_WORK)/job.yaml
	@cd $(EQ_WORK) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed 's/.*\] //'; test $$status -eq 0
	@touch $@

# Simulation of a testbench window with its activity
# Every unit runs at 1ns/1ps, so the simulator's times are in ps. sim_window writes the SAIF of one
# scope from a start time and stops the run at an end time. The simulator exits 1 when it stops
# there, so the run's status file, not its exit code, tells how the run ended.
SIM_THREADS ?= 4

SIM_VERSION = $(shell $(SIM) --version 2>/dev/null)

# Run a testbench: $(1) tops, $(2) status file, $(3) include folders
sim_bench = $(SIM) sim $(addprefix --top ,$(1)) $(addprefix -I ,$(3)) --timescale 1ns/1ps --threads $(SIM_THREADS) --status $(2) --status-ended

# Options of a netlist run, with the kit's cell models at zero delay
# The build is held to the run's threads, since it takes every core otherwise.
sim_netlist = -nospecify --build-threads $(SIM_THREADS)

# Options of the window: $(1) SAIF, $(2) scope, $(3) start, $(4) end
sim_window = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# Pass when a run reached $finish without an error: $(1) status file
sim_finished = { test "$$(sed -n 1p $(1))" = "ran 0" && sed -n 2p $(1) | grep -q "^finish [0-9]*$$"; }

# Pass when a run stopped at its end time without an error: $(1) status file, $(2) end time
# The status gives the time of the run's last event, so the end time must carry an event.
sim_stopped_at = { test "$$(sed -n 1p $(1))" = "stopped 0" && test "$$(sed -n 2p $(1))" = "timeout $(2)"; }
