# Virus activity for the hand-off

VIEW_BUILD     ?= build/views
VIEW_WORK      ?= $(VIEW_BUILD)/work
VIRUS_WORK     ?= $(VIEW_WORK)/virus
VIRUS_TOP      ?= rbp_top
VIRUS_SAIF     ?= $(VIEW_BUILD)/$(VIRUS_TOP)_virus.saif
VIRUS_RECORD   ?= $(VIEW_BUILD)/$(VIRUS_TOP)_virus.txt
VIRUS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# Bench, files and period as the design description gives them
VIRUS_DESIGN   ?= design.json
VIRUS_TEST     ?= workload
virus_design    = $(shell $(VIRUS_PYTHON) -c 'import json; design = json.load(open("$(VIRUS_DESIGN)")); print($(1))' 2>/dev/null)
VIRUS_BENCH     = $(call virus_design,design["bench"]["top"])
VIRUS_INCLUDE   = $(call virus_design," ".join(dict.fromkeys(design["inc"] + design["bench"]["inc"])))
VIRUS_PERIOD_NS = $(call virus_design,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0])
VIRUS_PLUSARGS  = $(call virus_design,[run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=$(VIRUS_TEST)"][0]) +period_ns=$(VIRUS_PERIOD_NS)
VIRUS_FILES     = $(call virus_design," ".join(design["files"] + design["bench"]["files"]))
VIRUS_SOURCES   = $(VIRUS_FILES) $(sort $(wildcard rtl/models/*.v)) tb/models/ICGx1_ASAP7_75t_L.v

# Window figures of the bench that the power section of the sign-off configuration names
VIRUS_FROM     ?= workload_start_ns
VIRUS_TO       ?= workload_end_ns

# Block instance in the bench, its partitions and the data buses that must toggle
VIRUS_INSTANCE   ?= dut
VIRUS_PARTITIONS ?= u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
VIRUS_DATA       ?= ig_in_data eg_out_data

VIRUS_CHECK = $(VIRUS_PYTHON) scripts/virus_check.py --partitions $(VIRUS_PARTITIONS) --data $(VIRUS_DATA)

# Check an activity file against the window and period of its record: $(1) file, $(2) record,
# $(3) further options
define virus_check_file
test -s $(2) || { echo "virus check: no record $(2)"; echo "virus check: FAIL"; exit 1; }; \
$(VIRUS_CHECK) --saif $(1) --scope $(VIRUS_BENCH).$(VIRUS_INSTANCE) \
  --start-ns "$$(sed -n 's/^$(VIRUS_FROM) //p' $(2))" --end-ns "$$(sed -n 's/^$(VIRUS_TO) //p' $(2))" \
  --period-ns "$$(sed -n 's/^clock_period_ns //p' $(2))" $(3)
endef

virus_check_record = $(call virus_check_file,$(VIRUS_SAIF),$(VIRUS_RECORD),)

# The first run gives the window, and the second writes its activity and stops at its end.
# The second adds a top of its own that marks the end, because the run would otherwise stop at
# the last clock edge before it and give a shorter duration.
VIRUS_MARK       ?= tb/virus_window.sv
VIRUS_FULL_RUN    = $(call sim_bench,$(VIRUS_BENCH),$(VIRUS_WORK)/full.status,$(VIRUS_INCLUDE)) $(VIRUS_SOURCES) $(VIRUS_PLUSARGS)
VIRUS_WINDOW_RUN  = $(call sim_bench,$(VIRUS_BENCH) virus_window,$(VIRUS_WORK)/window.status,$(VIRUS_INCLUDE)) \
                    $(VIRUS_SOURCES) $(VIRUS_MARK) $(VIRUS_PLUSARGS) +virus_end_ps=$$end_ps \
                    $(call sim_window,$(VIRUS_SAIF),$(VIRUS_BENCH).$(VIRUS_INSTANCE),$$start_ps,$$end_ps)

# Read one bench figure from a log: $(1) log, $(2) figure
virus_figure = $$(sed -n 's/^FIGURE $(2) \([0-9][0-9.]*\)$$/\1/p' $(1))

.PHONY: virus-activity virus-activity-check virus-activity-cases
.PHONY: virus-activity-netlist virus-activity-netlist-check virus-activity-netlist-cases

virus-activity:
	$(if $(value sim_window),,$(error sim_window is not defined, include tools/tools.mk first))
	@rm -rf $(VIRUS_WORK) $(VIRUS_SAIF) $(VIRUS_RECORD)
	@mkdir -p $(VIRUS_WORK)
	@test -n "$(VIRUS_BENCH)" -a -n "$(VIRUS_PERIOD_NS)" -a -n "$(VIRUS_FILES)" -a "$(word 1,$(VIRUS_PLUSARGS))" = "+test=$(VIRUS_TEST)" \
	  || { echo "virus activity: cannot read the bench, its $(VIRUS_TEST) run or the clock period from $(VIRUS_DESIGN)"; exit 1; }

# Run the whole test, which must pass, and take the window from its figures
	@echo "virus activity: $(VIRUS_TEST) test at $(VIRUS_PERIOD_NS) ns, log in $(VIRUS_WORK)/full.log"
	@$(VIRUS_FULL_RUN) > $(VIRUS_WORK)/full.log 2>&1; \
	if ! { $(call sim_finished,$(VIRUS_WORK)/full.status) && grep -q "^BENCH PASS$$" $(VIRUS_WORK)/full.log; }; then \
	  tail -5 $(VIRUS_WORK)/full.log; echo "virus activity: the $(VIRUS_TEST) test did not pass"; exit 1; \
	fi
	@start=$(call virus_figure,$(VIRUS_WORK)/full.log,$(VIRUS_FROM)); end=$(call virus_figure,$(VIRUS_WORK)/full.log,$(VIRUS_TO)); \
	if [ $$(echo "$$start" | wc -w) -ne 1 ] || [ $$(echo "$$end" | wc -w) -ne 1 ]; then \
	  echo "virus activity: the log gives no single $(VIRUS_FROM) and $(VIRUS_TO)"; exit 1; \
	fi; \
	echo "$$start $$end" > $(VIRUS_WORK)/window.ns; \
	echo "virus activity: window $$start to $$end ns"

# Run it again with the activity of the block over the window
	@read start end < $(VIRUS_WORK)/window.ns; \
	start_ps=$$(awk -v ns=$$start 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
	end_ps=$$(awk -v ns=$$end 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
	echo "virus activity: writing $(VIRUS_SAIF) from $$start_ps to $$end_ps ps, log in $(VIRUS_WORK)/window.log"; \
	seconds=$$(date +%s); \
	$(VIRUS_WINDOW_RUN) > $(VIRUS_WORK)/window.log 2>&1; \
	if ! $(call sim_stopped_at,$(VIRUS_WORK)/window.status,$$end_ps); then \
	  tail -5 $(VIRUS_WORK)/window.log; echo "virus activity: the run did not stop cleanly at $$end_ps ps"; exit 1; \
	fi; \
	if [ "$(call virus_figure,$(VIRUS_WORK)/window.log,$(VIRUS_FROM))" != "$$start" ]; then \
	  echo "virus activity: the second run's window does not start at $$start ns"; exit 1; \
	fi; \
	echo "virus activity: $$(wc -c < $(VIRUS_SAIF)) bytes in $$(( $$(date +%s) - seconds )) s"; \
	{ echo "Virus activity of $(VIRUS_TOP)"; \
	  echo; \
	  echo "The activity file $(notdir $(VIRUS_SAIF)) is the SAIF of instance $(VIRUS_BENCH)/$(VIRUS_INSTANCE) and everything"; \
	  echo "below it over the window of the $(VIRUS_TEST) test, from $(VIRUS_FROM) to $(VIRUS_TO)."; \
	  echo "Its times are in ps. The simulator was $(SIM_VERSION)."; \
	  echo; \
	  echo "$(VIRUS_FROM) $$start"; \
	  echo "$(VIRUS_TO) $$end"; \
	  echo "clock_period_ns $(VIRUS_PERIOD_NS)"; \
	  echo; \
	  echo "Run both commands from the root of the repository. The first runs the whole test, which"; \
	  echo "must end in BENCH PASS, and prints the window's figures. The second runs it again, writes"; \
	  echo "the activity from the start of the window and stops at its end, where the simulator"; \
	  echo "reports a stop at its time limit and gives exit status 1."; \
	  echo; \
	  echo "$(VIRUS_FULL_RUN)"; \
	  echo; \
	  echo "$(VIRUS_WINDOW_RUN)"; } > $(VIRUS_RECORD)
	@echo "virus activity: commands and window in $(VIRUS_RECORD)"
	@$(virus_check_record)

# Check the written file against the window of its record
virus-activity-check:
	@$(virus_check_record)

# Show the check passing on a reduced copy of a good file and failing on two bad ones
# The cases were generated by scripts/reduce_saif.py from files of this target, and keep the
# block's clock and 4 bits of each data bus of every partition. The whole-run case was written
# without a start time, so it covers the run from time 0, and the cut case ends inside the fifth
# partition.
VIRUS_CASE_WINDOW ?= --start-ns 4848.0 --end-ns 5609.1 --period-ns 0.941 --scope rbp_top_tb.dut

# Expect one case to fail for its reason: $(1) file, $(2) reason
define virus_expect_fail
$(VIRUS_CHECK) --saif $(1) $(VIRUS_CASE_WINDOW) > $(VIRUS_WORK)/cases/$(notdir $(1)).log 2>&1; status=$$?; \
cat $(VIRUS_WORK)/cases/$(notdir $(1)).log; \
if [ $$status -ne 0 ] && grep -q "$(2)" $(VIRUS_WORK)/cases/$(notdir $(1)).log; then \
  echo "virus check: $(notdir $(1)) failed, as it must"; \
else \
  echo "virus check: $(notdir $(1)) did not fail for its reason"; exit 1; \
fi
endef

virus-activity-cases:
	@mkdir -p $(VIRUS_WORK)/cases
	@$(VIRUS_CHECK) --saif tests/cases/virus_window.saif $(VIRUS_CASE_WINDOW)
	@$(call virus_expect_fail,tests/cases/virus_whole_run.saif,the duration differs from the window)
	@$(call virus_expect_fail,tests/cases/virus_cut.saif,so it is cut off)

# Virus activity of the final netlists
# The same bench and test run on the final netlists of both levels, with the SRAM models and the
# kit's cell models without timing. The run must pass and give the RTL run's window, so the RTL
# file and its record must be written first.
VIRUS_NETLISTS       ?= build/rbp_top/final.v build/rbp_port/final.v
VIRUS_NETLIST_TOP    ?= rbp_top
VIRUS_NETLIST_WORK   ?= $(VIEW_WORK)/virus_netlist
VIRUS_NETLIST_SAIF   ?= $(VIEW_BUILD)/$(VIRUS_TOP)_virus_netlist.saif
VIRUS_NETLIST_RECORD ?= $(VIEW_BUILD)/$(VIRUS_TOP)_virus_netlist.txt
VIRUS_CELL_MODELS    ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
                        $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
VIRUS_CELLS           = $(VIRUS_NETLIST_WORK)/cells.v
VIRUS_BENCH_FILES     = $(call virus_design," ".join(design["bench"]["files"]))
VIRUS_NETLIST_SOURCES = $(VIRUS_NETLISTS) $(sort $(wildcard rtl/models/*.v)) $(VIRUS_CELLS) $(VIRUS_BENCH_FILES)

# Least share of the netlists' nets, and of their cells' pins, in percent, that the file must
# name in every instance and in all. The partition counts once for each of its instances,
# because a power tool annotates every copy from its own scope. The netlist run names every net
# and pin, and the RTL file about 8% of the nets and none of the pins, so the bound sits just
# under the whole.
VIRUS_MIN_NAMED ?= 99

VIRUS_NETLIST_CHECK = --netlist $(VIRUS_NETLISTS) --netlist-top $(VIRUS_NETLIST_TOP) --min-named $(VIRUS_MIN_NAMED)
virus_netlist_check_record = $(call virus_check_file,$(VIRUS_NETLIST_SAIF),$(VIRUS_NETLIST_RECORD),$(VIRUS_NETLIST_CHECK))

# Run time and peak memory of the window run
VIRUS_TIME ?= /usr/bin/time

VIRUS_CELLS_RUN          = $(VIRUS_PYTHON) scripts/cell_models.py --netlist $(VIRUS_NETLISTS) --models $(VIRUS_CELL_MODELS) --output $(VIRUS_CELLS)
VIRUS_NETLIST_FULL_RUN   = $(call sim_bench,$(VIRUS_BENCH),$(VIRUS_NETLIST_WORK)/full.status,$(VIRUS_INCLUDE)) $(sim_netlist) \
                           $(VIRUS_NETLIST_SOURCES) $(VIRUS_PLUSARGS)
VIRUS_NETLIST_WINDOW_RUN = $(call sim_bench,$(VIRUS_BENCH) virus_window,$(VIRUS_NETLIST_WORK)/window.status,$(VIRUS_INCLUDE)) $(sim_netlist) \
                           $(VIRUS_NETLIST_SOURCES) $(VIRUS_MARK) $(VIRUS_PLUSARGS) +virus_end_ps=$$end_ps \
                           $(call sim_window,$(VIRUS_NETLIST_SAIF),$(VIRUS_BENCH).$(VIRUS_INSTANCE),$$start_ps,$$end_ps)

virus-activity-netlist:
	$(if $(value sim_netlist),,$(error sim_netlist is not defined, include tools/tools.mk first))
	@rm -rf $(VIRUS_NETLIST_WORK) $(VIRUS_NETLIST_SAIF) $(VIRUS_NETLIST_RECORD)
	@mkdir -p $(VIRUS_NETLIST_WORK)
	@test -n "$(VIRUS_BENCH)" -a -n "$(VIRUS_PERIOD_NS)" -a -n "$(VIRUS_BENCH_FILES)" -a "$(word 1,$(VIRUS_PLUSARGS))" = "+test=$(VIRUS_TEST)" \
	  || { echo "virus activity: cannot read the bench, its $(VIRUS_TEST) run or the clock period from $(VIRUS_DESIGN)"; exit 1; }
	@for netlist in $(VIRUS_NETLISTS); do \
	  test -s $$netlist || { echo "virus activity: no netlist $$netlist, which make port-gds and top-gds write"; exit 1; }; \
	done
	@test -s $(VIRUS_RECORD) || { echo "virus activity: no RTL record $(VIRUS_RECORD) to compare the window with, run make virus-activity first"; exit 1; }
	@test -x $(VIRUS_TIME) || { echo "virus activity: no $(VIRUS_TIME) to measure the run"; exit 1; }

# Write the cell models at the Vt levels that the netlists use
	@$(VIRUS_CELLS_RUN)

# Run the whole test on the netlists, which must pass with the RTL run's window
	@echo "virus activity: $(VIRUS_TEST) test on $(VIRUS_NETLISTS), log in $(VIRUS_NETLIST_WORK)/full.log"
	@seconds=$$(date +%s); \
	$(VIRUS_NETLIST_FULL_RUN) > $(VIRUS_NETLIST_WORK)/full.log 2>&1; \
	if ! { $(call sim_finished,$(VIRUS_NETLIST_WORK)/full.status) && grep -q "^BENCH PASS$$" $(VIRUS_NETLIST_WORK)/full.log; }; then \
	  tail -5 $(VIRUS_NETLIST_WORK)/full.log; echo "virus activity: the $(VIRUS_TEST) test did not pass on the netlists"; exit 1; \
	fi; \
	echo "virus activity: BENCH PASS on the netlists in $$(( $$(date +%s) - seconds )) s"
	@start=$(call virus_figure,$(VIRUS_NETLIST_WORK)/full.log,$(VIRUS_FROM)); end=$(call virus_figure,$(VIRUS_NETLIST_WORK)/full.log,$(VIRUS_TO)); \
	if [ $$(echo "$$start" | wc -w) -ne 1 ] || [ $$(echo "$$end" | wc -w) -ne 1 ]; then \
	  echo "virus activity: the log gives no single $(VIRUS_FROM) and $(VIRUS_TO)"; exit 1; \
	fi; \
	rtl_start=$$(sed -n 's/^$(VIRUS_FROM) //p' $(VIRUS_RECORD)); rtl_end=$$(sed -n 's/^$(VIRUS_TO) //p' $(VIRUS_RECORD)); \
	if [ "$$start $$end" != "$$rtl_start $$rtl_end" ]; then \
	  echo "virus activity: the netlists' window $$start to $$end ns differs from the RTL run's $$rtl_start to $$rtl_end ns"; exit 1; \
	fi; \
	echo "$$start $$end" > $(VIRUS_NETLIST_WORK)/window.ns; \
	echo "virus activity: window $$start to $$end ns, as in the RTL run"

# Run it again with the activity of the block over the window, and measure the run
# This run takes about 15 minutes and 5 GB, although the whole test runs in seconds without the
# activity, because the simulator follows every pin of every cell from the start of the run.
	@read start end < $(VIRUS_NETLIST_WORK)/window.ns; \
	start_ps=$$(awk -v ns=$$start 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
	end_ps=$$(awk -v ns=$$end 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
	echo "virus activity: writing $(VIRUS_NETLIST_SAIF) from $$start_ps to $$end_ps ps, log in $(VIRUS_NETLIST_WORK)/window.log"; \
	$(VIRUS_TIME) -f "%e %M" -o $(VIRUS_NETLIST_WORK)/window.time $(VIRUS_NETLIST_WINDOW_RUN) > $(VIRUS_NETLIST_WORK)/window.log 2>&1; \
	if ! $(call sim_stopped_at,$(VIRUS_NETLIST_WORK)/window.status,$$end_ps); then \
	  tail -5 $(VIRUS_NETLIST_WORK)/window.log; echo "virus activity: the netlist run did not stop cleanly at $$end_ps ps"; exit 1; \
	fi; \
	if [ "$(call virus_figure,$(VIRUS_NETLIST_WORK)/window.log,$(VIRUS_FROM))" != "$$start" ]; then \
	  echo "virus activity: the second run's window does not start at $$start ns"; exit 1; \
	fi; \
	set -- $$(tail -1 $(VIRUS_NETLIST_WORK)/window.time); \
	echo "virus activity: $$(wc -c < $(VIRUS_NETLIST_SAIF)) bytes in $$1 s, peak memory $$(( $$2 / 1024 )) MB"; \
	{ echo "Virus activity of $(VIRUS_TOP) on its final netlists"; \
	  echo; \
	  echo "The activity file $(notdir $(VIRUS_NETLIST_SAIF)) is the SAIF of instance $(VIRUS_BENCH)/$(VIRUS_INSTANCE) and everything"; \
	  echo "below it over the window of the $(VIRUS_TEST) test, from $(VIRUS_FROM) to $(VIRUS_TO), simulated on"; \
	  echo "the final netlists of both levels ($(VIRUS_NETLISTS)) with the SRAM models"; \
	  echo "and the kit's cell models at zero delay. It names the nets of both netlists and the pins of"; \
	  echo "their cells, those of each partition under its own instance. Its times are in ps. The"; \
	  echo "simulator was $(SIM_VERSION)."; \
	  echo; \
	  echo "$(VIRUS_FROM) $$start"; \
	  echo "$(VIRUS_TO) $$end"; \
	  echo "clock_period_ns $(VIRUS_PERIOD_NS)"; \
	  echo; \
	  echo "Run the three commands from the root of the repository once both levels are routed. The"; \
	  echo "first writes the cell models at the Vt levels that the netlists use, without their timing."; \
	  echo "The second runs the whole test on the netlists, which must end in BENCH PASS, and prints the"; \
	  echo "window's figures, which equal the RTL run's. The third runs it again, writes the activity"; \
	  echo "from the start of the window and stops at its end, where the simulator reports a stop at"; \
	  echo "its time limit and gives exit status 1."; \
	  echo; \
	  echo "$(VIRUS_CELLS_RUN)"; \
	  echo; \
	  echo "$(VIRUS_NETLIST_FULL_RUN)"; \
	  echo; \
	  echo "$(VIRUS_NETLIST_WINDOW_RUN)"; } > $(VIRUS_NETLIST_RECORD)
	@echo "virus activity: commands and window in $(VIRUS_NETLIST_RECORD)"
	@$(virus_netlist_check_record)

# Check the written file against the window of its record and the nets and pins of the netlists
virus-activity-netlist-check:
	@$(virus_netlist_check_record)

# Show the shares failing on files that pass the rest of the check: the RTL file, which names
# the netlists' ports and few of their other nets, and two copies of the netlist file, one
# without the nets of one partition whose names the tools made and one without its cells
VIRUS_STRIPPED ?= u_port5

# Expect one netlist case to fail for its reason: $(1) file, $(2) reason
define virus_netlist_expect_fail
$(call virus_check_file,$(1),$(VIRUS_NETLIST_RECORD),$(VIRUS_NETLIST_CHECK)) > $(VIRUS_NETLIST_WORK)/cases/$(notdir $(1)).log 2>&1; status=$$?; \
cat $(VIRUS_NETLIST_WORK)/cases/$(notdir $(1)).log; \
if [ $$status -ne 0 ] && grep -q "$(2)" $(VIRUS_NETLIST_WORK)/cases/$(notdir $(1)).log; then \
  echo "virus check: $(notdir $(1)) failed, as it must"; \
else \
  echo "virus check: $(notdir $(1)) did not fail for its reason"; exit 1; \
fi
endef

virus-activity-netlist-cases:
	@test -s $(VIRUS_SAIF) -a -s $(VIRUS_NETLIST_SAIF) \
	  || { echo "virus check: the cases need $(VIRUS_SAIF) and $(VIRUS_NETLIST_SAIF), run make virus-activity and virus-activity-netlist first"; exit 1; }
	@mkdir -p $(VIRUS_NETLIST_WORK)/cases
	@$(virus_netlist_check_record)
	@$(call virus_netlist_expect_fail,$(VIRUS_SAIF),of the netlists' [0-9]* nets)
	@$(VIRUS_PYTHON) scripts/reduce_saif.py $(VIRUS_NETLIST_SAIF) $(VIRUS_NETLIST_WORK)/cases/without_nets.saif strip-nets $(VIRUS_STRIPPED)
	@$(call virus_netlist_expect_fail,$(VIRUS_NETLIST_WORK)/cases/without_nets.saif,$(VIRUS_STRIPPED) names [0-9.]*% of the nets of)
	@rm -f $(VIRUS_NETLIST_WORK)/cases/without_nets.saif
	@$(VIRUS_PYTHON) scripts/reduce_saif.py $(VIRUS_NETLIST_SAIF) $(VIRUS_NETLIST_WORK)/cases/without_cells.saif strip-cells $(VIRUS_STRIPPED)
	@$(call virus_netlist_expect_fail,$(VIRUS_NETLIST_WORK)/cases/without_cells.saif,$(VIRUS_STRIPPED) names [0-9.]*% of the cell pins of)
	@rm -f $(VIRUS_NETLIST_WORK)/cases/without_cells.saif
