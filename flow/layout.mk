# Layout stages of the partition and the top

LAYOUT_BUILD   ?= build
LAYOUT_THREADS ?= 8
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad
PORT_SDC       ?= flow/sdc/rbp_port.sdc
TOP_SDC        ?= flow/sdc/rbp_top.sdc
PORT_FUNC_SDC  ?= flow/sdc/rbp_port_func.sdc
TOP_FUNC_SDC   ?= flow/sdc/rbp_top_func.sdc

PORT_BUILD := $(LAYOUT_BUILD)/rbp_port
TOP_BUILD  := $(LAYOUT_BUILD)/rbp_top
LAYOUT_VTS := L R SL
LAYOUT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export LAYOUT_THREADS PLATFORM_DIR
export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEFS  := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS  := $(LAYOUT_LIB_DIR)/fakeram_256x64.lib $(LAYOUT_LIB_DIR)/fakeram_256x128.lib
export CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(LAYOUT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(LAYOUT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(LAYOUT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                       $(LAYOUT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

export FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))

LAYOUT_SCRIPTS := flow/scripts/load.tcl
CELL_GDS       := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE     ?= python3

# Run one stage: $(1) level, $(2) input, $(3) script, $(4) constraints other than the flow's
define layout_stage
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	@echo "layout: $(1) $(notdir $(basename $@))"
	@DESIGN=$(1) SETTINGS=flow/$(1).tcl BLOCK_SETTINGS=flow/rbp_top.tcl \
	  SDC_FILE=$(or $(4),$(if $(filter rbp_top,$(1)),$(TOP_SDC),$(PORT_SDC))) \
	  STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) REPORT_DIR=$(LAYOUT_BUILD)/$(1)/reports \
	  $(PNR) -exit flow/scripts/$(3).tcl > $(LAYOUT_BUILD)/$(1)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(LAYOUT_BUILD)/$(1)/logs/$(notdir $(basename $@)).log; exit 1; }
	@grep -h "^cells\|outline\|^core\|^utilization\|^worst slack\|^tns\|Final overflow\|^scan: [0-9]\|^spares:\|^power:\|^place:\|^clock:\|^route:" \
	  $(LAYOUT_BUILD)/$(1)/logs/$(notdir $(basename $@)).log || true
endef

# Merge the cells' and blocks' layouts into the routed DEF: $(1) level, $(2) macro LEFs, $(3) layouts
define merge_gds
	@echo "layout: $(1) GDS"
	@DESIGN=$(1) MERGE_DEF=$(basename $<).def MERGE_OUTPUT=$@ MERGE_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  MERGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(2)" MERGE_GDS="$(3)" MERGE_EMPTY_ALLOWED="fakeram.*" \
	  $(PYTHON_EXE) flow/scripts/merge_gds.py > $(LAYOUT_BUILD)/$(1)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/logs/merge_gds.log; exit 1; }
endef

# Fail a stage whose constraints named an object that the design lacks: $(1) level
define matched_constraints
	@if grep -h "STA-0366\|STA-0349\|STA-0473" $(LAYOUT_BUILD)/$(1)/logs/$(notdir $(basename $@)).log; then \
	  echo "layout: constraints of $(1) match nothing above"; rm -f $@; exit 1; \
	fi
endef

# Partition
$(PORT_BUILD)/%: export MACRO_LEFS = $(SRAM_LEFS)
$(PORT_BUILD)/%: export TIMING_LIBS = $(CELL_LIBS) $(SRAM_LIBS)

$(PORT_BUILD)/1_floorplan.odb: $(PORT_BUILD)/synth.v flow/scripts/floorplan.tcl flow/rbp_port.tcl flow/rbp_top.tcl $(PORT_SDC) $(LAYOUT_SCRIPTS)
	$(call layout_stage,rbp_port,$<,floorplan)

$(PORT_BUILD)/2_scan.odb: $(PORT_BUILD)/1_floorplan.odb flow/scripts/scan_swap.tcl
	$(call layout_stage,rbp_port,$<,scan_swap)

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_scan.odb flow/scripts/pdn.tcl
	$(call layout_stage,rbp_port,$<,pdn)

$(PORT_BUILD)/4_gplace.odb: $(PORT_BUILD)/3_pdn.odb flow/scripts/place.tcl
	$(call layout_stage,rbp_port,$<,place)
	$(call matched_constraints,rbp_port)

# Spare groups after global placement, so that their flops join the chains by location
$(PORT_BUILD)/4_spares.odb: $(PORT_BUILD)/4_gplace.odb flow/scripts/spares.tcl
	$(call layout_stage,rbp_port,$<,spares)

$(PORT_BUILD)/4_stitch.odb: $(PORT_BUILD)/4_spares.odb flow/scripts/scan_stitch.tcl
	$(call layout_stage,rbp_port,$<,scan_stitch)

$(PORT_BUILD)/5_dplace.odb: $(PORT_BUILD)/4_stitch.odb flow/scripts/detail_place.tcl
	$(call layout_stage,rbp_port,$<,detail_place)

# Clock tree, then setup and hold repair at the slow and fast corners
$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_dplace.odb flow/scripts/cts.tcl
	$(call layout_stage,rbp_port,$<,cts)

# Global and detailed route, fill and the final netlist
$(PORT_BUILD)/7_groute.odb: $(PORT_BUILD)/6_cts.odb flow/scripts/groute.tcl flow/scripts/pin_edge.tcl
	$(call layout_stage,rbp_port,$<,groute)

$(PORT_BUILD)/8_route.odb: $(PORT_BUILD)/7_groute.odb flow/scripts/route.tcl flow/scripts/pin_edge.tcl
	$(call layout_stage,rbp_port,$<,route)

# Repair on the extracted routed partition, against the functional mode's constraints, since
# the detailed route's wires took up to 4.5 ps of the hold margin that global route left
$(PORT_BUILD)/9_eco.odb: $(PORT_BUILD)/8_route.odb flow/scripts/eco.tcl flow/scripts/routed.tcl $(LAYOUT_HOOKS) flow/scripts/pin_edge.tcl $(PORT_FUNC_SDC)
	$(call layout_stage,rbp_port,$<,eco,$(PORT_FUNC_SDC))

# Last trims on the routed partition under every mode's constraints: the SRAM clock branches and
# threshold swaps on the last setup paths
$(PORT_BUILD)/9_trim.odb: $(PORT_BUILD)/9_eco.odb flow/scripts/trim.tcl flow/scripts/routed.tcl flow/scripts/pin_edge.tcl
	$(call layout_stage,rbp_port,$<,trim)

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/9_trim.odb flow/scripts/finish.tcl flow/scripts/routed.tcl
	$(call layout_stage,rbp_port,$<,finish)

# Stage settings are private, so that a stage rebuilt for a later one keeps its own
$(PORT_BUILD)/6_cts.odb $(PORT_BUILD)/7_groute.odb $(PORT_BUILD)/9_eco.odb $(PORT_BUILD)/9_trim.odb $(PORT_BUILD)/final.odb: private export FAST_TIMING_LIBS = $(FAST_CELL_LIBS) $(SRAM_LIBS)
$(PORT_BUILD)/7_groute.odb $(PORT_BUILD)/8_route.odb $(PORT_BUILD)/9_eco.odb $(PORT_BUILD)/9_trim.odb $(PORT_BUILD)/final.odb: private export CLOCK_TREE_BUILT = 1

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.odb flow/scripts/merge_gds.py
	$(call merge_gds,rbp_port,$(SRAM_LEFS),$(CELL_GDS))

# Write each corner's view from the routed partition, each in a session of its own, or the fast
# view takes the slow clock-to-output
$(PORT_BUILD)/rbp_port.lef: $(PORT_BUILD)/final.odb flow/scripts/abstract.tcl
	$(call layout_stage,rbp_port,$<,abstract)

$(PORT_BUILD)/rbp_port_ss.lib $(PORT_BUILD)/rbp_port_clock.txt: $(PORT_BUILD)/rbp_port.lef

$(PORT_BUILD)/rbp_port_tt.lib: $(PORT_BUILD)/final.odb flow/scripts/abstract.tcl
	$(call layout_stage,rbp_port,$<,abstract)

$(PORT_BUILD)/rbp_port_ff.lib: $(PORT_BUILD)/final.odb flow/scripts/abstract.tcl
	$(call layout_stage,rbp_port,$<,abstract)

$(PORT_BUILD)/rbp_port.lef $(PORT_BUILD)/rbp_port_tt.lib $(PORT_BUILD)/rbp_port_ff.lib: private export CLOCK_TREE_BUILT = 1
$(PORT_BUILD)/rbp_port.lef: private export VIEW_CORNER = ss
$(PORT_BUILD)/rbp_port_tt.lib: private export VIEW_CORNER = tt
$(PORT_BUILD)/rbp_port_tt.lib: private export TIMING_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS)) $(SRAM_LIBS)
$(PORT_BUILD)/rbp_port_ff.lib: private export VIEW_CORNER = ff
$(PORT_BUILD)/rbp_port_ff.lib: private export TIMING_LIBS = $(FAST_CELL_LIBS) $(SRAM_LIBS)

$(PORT_BUILD)/rbp_port_routed.png: $(PORT_BUILD)/final.odb flow/scripts/picture.tcl
	@echo "layout: rbp_port routed picture"
	@PICTURE_DEF=$(basename $<).def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(PORT_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/picture_routed.log; exit 1; }

$(PORT_BUILD)/rbp_port_placed.png: $(PORT_BUILD)/5_dplace.odb flow/scripts/picture.tcl
	@echo "layout: rbp_port picture"
	@PICTURE_DEF=$(basename $<).def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(PORT_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/picture.log; exit 1; }

$(PORT_BUILD)/reports/5_dplace_func.rpt: $(PORT_BUILD)/5_dplace.odb flow/scripts/timing.tcl
	$(call layout_stage,rbp_port,$<,timing,$(PORT_FUNC_SDC))

# Top
$(TOP_BUILD)/%: export MACRO_LEFS = $(SRAM_LEFS) $(PORT_BUILD)/rbp_port.lef
$(TOP_BUILD)/%: export TIMING_LIBS = $(CELL_LIBS) $(SRAM_LIBS) $(PORT_BUILD)/rbp_port_ss.lib
$(TOP_BUILD)/%: export PARTITION_CLOCK = $(PORT_BUILD)/rbp_port_clock.txt

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v $(PORT_BUILD)/rbp_port.lef flow/scripts/floorplan.tcl flow/rbp_top.tcl $(TOP_SDC) $(LAYOUT_SCRIPTS)
	$(call layout_stage,rbp_top,$<,floorplan)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_floorplan.odb flow/scripts/scan_swap.tcl
	$(call layout_stage,rbp_top,$<,scan_swap)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_scan.odb flow/scripts/pdn.tcl
	$(call layout_stage,rbp_top,$<,pdn)

$(TOP_BUILD)/4_gplace.odb: $(TOP_BUILD)/3_pdn.odb flow/scripts/place.tcl
	$(call layout_stage,rbp_top,$<,place)
	$(call matched_constraints,rbp_top)

# Spare groups after global placement, so that their flops join the chains by location
$(TOP_BUILD)/4_spares.odb: $(TOP_BUILD)/4_gplace.odb flow/scripts/spares.tcl
	$(call layout_stage,rbp_top,$<,spares)

$(TOP_BUILD)/4_stitch.odb: $(TOP_BUILD)/4_spares.odb flow/scripts/scan_stitch.tcl
	$(call layout_stage,rbp_top,$<,scan_stitch)

$(TOP_BUILD)/5_dplace.odb: $(TOP_BUILD)/4_stitch.odb flow/scripts/detail_place.tcl
	$(call layout_stage,rbp_top,$<,detail_place)

# Trunk, H-tree and the trees below the taps, then repair at the slow and fast corners
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_dplace.odb flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl flow/scripts/column_balance.tcl $(PORT_BUILD)/rbp_port_clock.txt
	$(call layout_stage,rbp_top,$<,cts)

# Global and detailed route, fill and the final netlist
$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/6_cts.odb flow/scripts/groute.tcl flow/scripts/pin_edge.tcl
	$(call layout_stage,rbp_top,$<,groute)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_groute.odb flow/scripts/route.tcl flow/scripts/pin_edge.tcl
	$(call layout_stage,rbp_top,$<,route)

# Repair on the extracted routed design, against the functional mode's constraints, in which
# scan_en is held and the paths that sign-off judges at the core clock are timed
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/8_route.odb flow/scripts/eco.tcl flow/scripts/routed.tcl $(LAYOUT_HOOKS) flow/scripts/pin_edge.tcl $(TOP_FUNC_SDC) \
  flow/scripts/column_balance.tcl $(PORT_BUILD)/rbp_port_clock.txt
	$(call layout_stage,rbp_top,$<,eco,$(TOP_FUNC_SDC))

# Repair hold on the routed block under every mode's constraints, since the scan hops between
# the block's own registers are not timed in the functional mode
$(TOP_BUILD)/9_hold.odb: $(TOP_BUILD)/9_eco.odb flow/scripts/hold.tcl flow/scripts/routed.tcl flow/scripts/pin_edge.tcl $(TOP_SDC)
	$(call layout_stage,rbp_top,$<,hold)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_hold.odb flow/scripts/finish.tcl flow/scripts/routed.tcl
	$(call layout_stage,rbp_top,$<,finish)

TOP_CORNER_STAGES := $(addprefix $(TOP_BUILD)/,6_cts.odb 7_groute.odb 9_eco.odb 9_hold.odb final.odb)
$(TOP_CORNER_STAGES): private export FAST_TIMING_LIBS = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PORT_BUILD)/rbp_port_ff.lib
$(TOP_BUILD)/7_groute.odb $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/9_hold.odb $(TOP_BUILD)/final.odb: private export CLOCK_TREE_BUILT = 1
$(TOP_CORNER_STAGES): $(PORT_BUILD)/rbp_port_ff.lib

# Merge the partitions' own layouts into the block
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PORT_BUILD)/final.gds flow/scripts/merge_gds.py
	$(call merge_gds,rbp_top,$(SRAM_LEFS) $(PORT_BUILD)/rbp_port.lef,$(CELL_GDS) $(PORT_BUILD)/final.gds)

# Write the block's own abstract and one timing view per corner, each in a session of its own,
# on the partitions' views of the same corner
$(TOP_BUILD)/rbp_top.lef: $(TOP_BUILD)/final.odb flow/scripts/abstract.tcl
	$(call layout_stage,rbp_top,$<,abstract)

$(TOP_BUILD)/rbp_top_ss.lib: $(TOP_BUILD)/rbp_top.lef

$(TOP_BUILD)/rbp_top_tt.lib: $(TOP_BUILD)/final.odb flow/scripts/abstract.tcl $(PORT_BUILD)/rbp_port_tt.lib
	$(call layout_stage,rbp_top,$<,abstract)

$(TOP_BUILD)/rbp_top_ff.lib: $(TOP_BUILD)/final.odb flow/scripts/abstract.tcl $(PORT_BUILD)/rbp_port_ff.lib
	$(call layout_stage,rbp_top,$<,abstract)

$(TOP_BUILD)/rbp_top.lef $(TOP_BUILD)/rbp_top_tt.lib $(TOP_BUILD)/rbp_top_ff.lib: private export CLOCK_TREE_BUILT = 1
$(TOP_BUILD)/rbp_top.lef: private export VIEW_CORNER = ss
$(TOP_BUILD)/rbp_top_tt.lib: private export VIEW_CORNER = tt
$(TOP_BUILD)/rbp_top_tt.lib: private export TIMING_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS)) $(SRAM_LIBS) $(PORT_BUILD)/rbp_port_tt.lib
$(TOP_BUILD)/rbp_top_ff.lib: private export VIEW_CORNER = ff
$(TOP_BUILD)/rbp_top_ff.lib: private export TIMING_LIBS = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PORT_BUILD)/rbp_port_ff.lib

$(TOP_BUILD)/rbp_top_routed.png: $(TOP_BUILD)/final.odb flow/scripts/picture.tcl
	@echo "layout: rbp_top routed picture"
	@PICTURE_DEF=$(basename $<).def PICTURE=$@ PICTURE_LEFS="$(PORT_BUILD)/rbp_port.lef" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }

$(TOP_BUILD)/rbp_top_placed.png: $(TOP_BUILD)/5_dplace.odb flow/scripts/picture.tcl
	@echo "layout: rbp_top picture"
	@PICTURE_DEF=$(basename $<).def PICTURE=$@ PICTURE_LEFS="$(PORT_BUILD)/rbp_port.lef" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

$(TOP_BUILD)/reports/5_dplace_func.rpt: $(TOP_BUILD)/5_dplace.odb flow/scripts/timing.tcl
	$(call layout_stage,rbp_top,$<,timing,$(TOP_FUNC_SDC))

.PHONY: port-place port-route port-gds port-views top-place top-route top-gds top-views layout-pictures layout-timing
port-place: $(PORT_BUILD)/5_dplace.odb
port-route: $(PORT_BUILD)/final.odb
port-gds: $(PORT_BUILD)/final.gds
port-views: $(PORT_BUILD)/rbp_port.lef $(PORT_BUILD)/rbp_port_tt.lib $(PORT_BUILD)/rbp_port_ff.lib
top-place: $(TOP_BUILD)/5_dplace.odb
top-route: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_BUILD)/rbp_top.lef $(TOP_BUILD)/rbp_top_tt.lib $(TOP_BUILD)/rbp_top_ff.lib
layout-pictures: $(PORT_BUILD)/rbp_port_placed.png $(PORT_BUILD)/rbp_port_routed.png $(TOP_BUILD)/rbp_top_placed.png \
  $(TOP_BUILD)/rbp_top_routed.png
layout-timing: $(PORT_BUILD)/reports/5_dplace_func.rpt $(TOP_BUILD)/reports/5_dplace_func.rpt

# Floorplan and scan check of the placed levels
CHECK_CASES := tests/cases/bad_partition.def tests/cases/dense_partition.def

# Run the check: $(1) level, $(2) legal DEF, $(3) macro LEFs, $(4) log, $(5) globally placed DEF
define floorplan_check
	echo "check: $(1) $(2)"; mkdir -p $(dir $(4)); \
	CHECK_DEF=$(2) GPLACE_DEF=$(5) SETTINGS=flow/$(1).tcl MACRO_LEFS="$(3)" \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(4) 2>&1; \
	status=$$?; grep "^check:\|^ok:\|^FAIL:\|Error" $(4); test $$status -eq 0
endef

.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-bad layout-ci
layout-ci: check-floorplan-port check-floorplan-bad

check-floorplan: check-floorplan-port check-floorplan-top

check-floorplan-port: $(PORT_BUILD)/5_dplace.odb
	@$(call floorplan_check,rbp_port,$(PORT_BUILD)/5_dplace.def,$(SRAM_LEFS),$(PORT_BUILD)/logs/check_floorplan.log,$(PORT_BUILD)/4_spares.def)

check-floorplan-top: $(TOP_BUILD)/5_dplace.odb
	@$(call floorplan_check,rbp_top,$(TOP_BUILD)/5_dplace.def,$(SRAM_LEFS) $(PORT_BUILD)/rbp_port.lef,$(TOP_BUILD)/logs/check_floorplan.log,$(TOP_BUILD)/4_spares.def)

# Show the check failing on a partition with the faults that it must catch, and on a dense one.
# Each must fail its utilization too: the first lies below 53%, the second above 55%.
check-floorplan-bad:
	@mkdir -p $(PORT_BUILD)/logs; for case in $(CHECK_CASES); do \
	  log=$(PORT_BUILD)/logs/check_$$(basename $$case .def).log; \
	  if $(call floorplan_check,rbp_port,$$case,$(SRAM_LEFS),$$log); then \
	    echo "check: $$case passed, but it must fail"; exit 1; \
	  elif ! grep -q "^FAIL: cell utilization" $$log; then \
	    echo "check: $$case failed, but not on its utilization"; exit 1; \
	  else \
	    echo "check: $$case failed, as it must"; \
	  fi; \
	done
