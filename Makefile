# Lancetfish-RBP build

FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_THREADS ?= 8
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4
# --release for the release bars
SIGNOFF_FLAGS  ?=

export FLOW_HOME

.PHONY: all synth equivalence checks-ci early early-port early-top check-bench check-bench-port check-bench-top ci ci-steps FORCE
all: synth port-place

# Sources
RTL      := $(sort $(wildcard rtl/*.v rtl/*.vh))
TOP_ONLY := rtl/rbp_top.v rtl/rbp_cfg_decoder.v rtl/rbp_tbus_slice.v rtl/rbp_drop_counters.v \
            rtl/rbp_tap.v rtl/rbp_bist_ctrl.v rtl/rbp_sync.v
PORT_RTL := $(filter-out $(TOP_ONLY),$(filter %.v,$(RTL)))

# The partition's netlist after global placement and scan stitching
EQ_PLACED := build/rbp_port/4_stitch

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/bist_tap.mk
include flow/doc_pictures.mk
include flow/congestion.mk
include flow/ir.mk
include flow/eco_trial.mk
include scripts/views.mk
include scripts/virus.mk
include scripts/bench_4state.mk
include scripts/bist_crossing.mk
include scripts/flat_timing.mk

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage that depends on it
# is redone on a real change and not on a touched file.
STAMP_FILES_synth_rbp_port := $(RTL) tools/synth.tcl flow/sdc/rbp_port.sdc
STAMP_FILES_synth_rbp_top  := $(RTL) tools/synth.tcl flow/sdc/rbp_top.sdc
STAMP_TEXT_synth_rbp_port  := $(SYNTH_VERSION)
STAMP_TEXT_synth_rbp_top   := $(SYNTH_VERSION)
STAMP_FILES_rtl_rbp_port   := $(RTL)

build/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(STAMP_TEXT_$*)"; sha256sum $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:
.PRECIOUS: build/stamps/%.sha

# Synthesis
synth: build/rbp_port/synth.v build/rbp_top/synth.v

# Equivalence of the partition's placed netlist with its RTL
equivalence: build/rbp_port/equivalence.pass

# Early sign-off of constraints and taps
# The top is judged on its netlist with the partition's timing views from the same build, so that
# the paths into the partitions are judged too. TOP_EARLY_VIEWS=build/rbp_port/no_views judges it
# without them, before the partition is placed.
TOP_EARLY_VIEWS ?= build/rbp_port

early: early-port early-top

early-port: $(EQ_PLACED).odb
	@echo "sign-off: early, rbp_port on $(EQ_PLACED).def"
	@$(SIGNOFF) run signoff/rbp_port.toml -j $(SIGNOFF_JOBS) --early $(EQ_PLACED).def --out build/signoff/early_port

early-top: build/rbp_top/synth.v $(if $(filter build/rbp_port,$(TOP_EARLY_VIEWS)),port-views)
	@echo "sign-off: early, rbp_top on $<"
	@$(SIGNOFF) run signoff/rbp_top.toml -j $(SIGNOFF_JOBS) -D port_views=$(TOP_EARLY_VIEWS) --early $< --out build/signoff/early_top

# Testbench on the RTL at both levels
check-bench: check-bench-port check-bench-top

check-bench-port:
	@echo "sign-off: lock, design, bench, mutants and coverage of rbp_port"
	@$(SIGNOFF) run signoff/rbp_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench_port

check-bench-top:
	@echo "sign-off: lock, design, bench, mutants and coverage of rbp_top"
	@$(SIGNOFF) run signoff/rbp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench_top

# The project's own checks on the placed partition and on their bad cases
checks-ci: port-place
	@$(MAKE) --no-print-directory check-xreset check-cases
	@$(MAKE) --no-print-directory virus-activity-cases check-bench-4state check-bench-4state-cases
	@$(MAKE) --no-print-directory check-bist-crossing check-bist-crossing-bad
	@$(MAKE) --no-print-directory check-vt VT_DESIGNS=build/rbp_port/5_dplace.def
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=build/rbp_port/5_dplace.def

# Everything that CI runs, three steps at a time
CI_STEPS := synth port-place check-floorplan-port check-floorplan-bad check-spares-bad equivalence early check-bench checks-ci

# CI judges the top's early constraints without the partition's views, which only its routed
# layout gives, so that it need not route the partition.
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-steps TOP_EARLY_VIEWS=build/rbp_port/no_views

ci-steps: $(CI_STEPS)

# Whole sign-off
# Every level is built to GDS, the sign-off command runs on the partition and then on the top,
# and the project's own checks follow. make -k runs them all even when one fails.
.PHONY: signoff signoff-port signoff-top signoff-checks views

signoff: signoff-port signoff-top signoff-checks

signoff-port: port-gds port-views
	@echo "sign-off: rbp_port"
	@$(SIGNOFF) run signoff/rbp_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-gds | signoff-port
	@echo "sign-off: rbp_top"
	@$(SIGNOFF) run signoff/rbp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-checks: port-gds top-gds | signoff-top
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-bad
	@$(MAKE) --no-print-directory check-spares check-spares-bad check-spares-bad-top SPARE_BAD_DB=build/rbp_port/final.odb
	@$(MAKE) --no-print-directory check-xreset check-bench-4state check-bench-4state-cases
	@$(MAKE) --no-print-directory check-bist-crossing check-bist-crossing-bad
	@$(MAKE) --no-print-directory check-vt VT_DESIGNS="build/rbp_port/final.def build/rbp_top/final.def"
	@$(MAKE) --no-print-directory check-scan-final check-scan-cases check-bist-tap check-bump-sources
	@$(MAKE) --no-print-directory check-bist-tap-cases check-bump-sources-cases ir-report-cases
	@$(MAKE) --no-print-directory ir-report
	@$(MAKE) --no-print-directory flat-timing flat-timing-bad

# Hand-off views
VIEWS := build/views

views: port-gds port-views top-gds top-views virus-activity
	@mkdir -p $(VIEWS)
	@$(MAKE) --no-print-directory virus-activity-netlist virus-activity-netlist-cases
	@cp build/rbp_top/rbp_top.lef build/rbp_top/rbp_top_ss.lib build/rbp_top/rbp_top_tt.lib build/rbp_top/rbp_top_ff.lib $(VIEWS)/
	@cp build/rbp_top/bumps.csv $(VIEWS)/rbp_top_bumps.csv
	@test -f $(IR_REPORT) || { echo "views: no IR report in $(IR_REPORT), which make signoff writes"; exit 1; }
	@cp $(IR_REPORT) $(VIEWS)/
	@cp build/rbp_top/final.gds $(VIEWS)/rbp_top.gds
	@cp build/rbp_top/final.v $(VIEWS)/rbp_top.v
	@cp build/rbp_top/final.spef $(VIEWS)/rbp_top.spef
	@cp build/rbp_port/final.gds $(VIEWS)/rbp_port.gds
	@cp build/rbp_port/rbp_port.lef build/rbp_port/rbp_port_ss.lib build/rbp_port/rbp_port_tt.lib build/rbp_port/rbp_port_ff.lib $(VIEWS)/
	@cp build/rbp_port/final.v $(VIEWS)/rbp_port.v
	@cp build/rbp_port/final.spef $(VIEWS)/rbp_port.spef
	@$(MAKE) --no-print-directory view-sdc-check view-model-check VIEW_BUILD=$(VIEWS)
	@$(MAKE) --no-print-directory ir-map-signoff
	@for level in port top; do for rail in VDD VSS; do \
	  cp build/ir_map/$${level}_signoff/$$rail.png $(VIEWS)/rbp_$${level}_drop_$$rail.png; \
	done; done
	@echo "views: $(VIEWS)"
