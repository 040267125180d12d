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

# Check the activity file against the window and period of its record
define virus_check_record
test -s $(VIRUS_RECORD) || { echo "virus check: no record $(VIRUS_RECORD)"; echo "virus check: FAIL"; exit 1; }; \
$(VIRUS_CHECK) --saif $(VIRUS_SAIF) --scope $(VIRUS_BENCH).$(VIRUS_INSTANCE) \
  --start-ns "$$(sed -n 's/^$(VIRUS_FROM) //p' $(VIRUS_RECORD))" --end-ns "$$(sed -n 's/^$(VIRUS_TO) //p' $(VIRUS_RECORD))" \
  --period-ns "$$(sed -n 's/^clock_period_ns //p' $(VIRUS_RECORD))"
endef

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
