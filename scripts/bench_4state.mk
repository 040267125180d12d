# Testbench under the four-state simulator

BENCH4_WORK    ?= build/checks/bench_4state
BENCH4_DESIGNS ?= design.json designs/rbp_port.json
BENCH4_PYTHON  ?= $(or $(PYTHON_EXE),python3)
BENCH4_CASE    := tests/cases/bench_lone_beat_unknown.patch
BENCH4_MODELS   = $(sort $(wildcard rtl/models/*.v)) tb/models/ICGx1_ASAP7_75t_L.v

# Read a field of a design description: $(1) file, $(2) expression of 'design'
bench4_design = $(shell $(BENCH4_PYTHON) -c 'import json; design = json.load(open("$(1)")); print($(2))' 2>/dev/null)
bench4_period = $(call bench4_design,$(1),[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0])

# Run the bench lines of a design description and report each: $(1) design, $(2) work folder,
# $(3) folder that holds the bench's files, $(4) start of the lines to run, all if empty
define bench4_runs
mkdir -p $(2); failed=0; runs=0; \
files="$(call bench4_design,$(1)," ".join(design["files"] + design["bench"]["files"]))"; \
bench_files=""; for file in $$files; do case $$file in tb/*) bench_files="$$bench_files $(3)/$$file";; *) bench_files="$$bench_files $$file";; esac; done; \
$(BENCH4_PYTHON) -c 'import json; print("\n".join(run for run in json.load(open("$(1)"))["bench"]["plusargs"] if run.startswith("$(4)")))' > $(2)/runs.txt \
  || { echo "bench 4-state: cannot read the runs of $(1)"; exit 1; }; \
test -s $(2)/runs.txt || { echo "bench 4-state: $(1) lists no runs"; exit 1; }; \
while read -r args; do \
  name=$$(echo "$$args" | sed 's/+sram_idle_clock_check//; s/+//g; s/[ =.]/_/g; s/_*$$//'); \
  runs=$$((runs + 1)); \
  $(call sim_bench,$(call bench4_design,$(1),design["bench"]["top"]),$(2)/$$name.status,rtl) \
    $$bench_files $(BENCH4_MODELS) $$args +period_ns=$(call bench4_period,$(1)) > $(2)/$$name.log 2>&1; \
  if $(call sim_finished,$(2)/$$name.status) && grep -q "^BENCH PASS$$" $(2)/$$name.log; then \
    echo "bench 4-state: $(1) $$args: PASS"; \
  else \
    echo "bench 4-state: $(1) $$args: FAIL: $$(grep -m 1 -h '^BENCH\|rror' $(2)/$$name.log | cut -c1-240)"; failed=$$((failed + 1)); \
  fi; \
done < $(2)/runs.txt; \
if [ $$failed -gt 0 ]; then echo "bench 4-state: FAIL, $$failed of $$runs runs"; exit 1; fi; \
echo "bench 4-state: PASS, $$runs runs"
endef

.PHONY: check-bench-4state check-bench-4state-cases

# Run every bench line of both levels
check-bench-4state:
	$(if $(value sim_bench),,$(error sim_bench is not defined, include tools/tools.mk first))
	@rm -rf $(BENCH4_WORK)
	@$(foreach design,$(BENCH4_DESIGNS),$(call bench4_runs,$(design),$(BENCH4_WORK)/$(basename $(notdir $(design))),.) && ) true

# Show the ingress run failing on a bench whose lone beats keep their unknown lanes
check-bench-4state-cases:
	@rm -rf $(BENCH4_WORK)_case
	@mkdir -p $(BENCH4_WORK)_case/copy
	@cp -r tb $(BENCH4_WORK)_case/copy/tb
	@patch -s -d $(BENCH4_WORK)_case/copy -p1 < $(BENCH4_CASE)
	@if ( $(call bench4_runs,design.json,$(BENCH4_WORK)_case/runs,$(BENCH4_WORK)_case/copy,+test=ingress ) ); then \
	  echo "bench 4-state: the bench with unknown lone beats passed, but it must fail"; exit 1; \
	elif grep -q "carries unknown bytes inside" $(BENCH4_WORK)_case/runs/*.log; then \
	  echo "bench 4-state: the bench with unknown lone beats failed on the unknown bytes, as it must"; \
	else \
	  echo "bench 4-state: the bench with unknown lone beats failed for another reason"; exit 1; \
	fi
