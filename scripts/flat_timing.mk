# Flat timing across the hierarchy

FLAT_BUILD     ?= build/flat_timing
FLAT_TOOL      ?= $(PNR)
FLAT_THREADS   ?= 4
FLAT_MODES     ?= func shift bist
FLAT_CORNERS   ?= SS TT FF
FLAT_TOP       ?= rbp_top
FLAT_BLOCK     ?= rbp_port
FLAT_TOP_DIR   ?= build/rbp_top
FLAT_BLOCK_DIR ?= build/rbp_port
FLAT_SDC_DIR   ?= flow/sdc

# Core clock limits of the specification, in ps
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT      ?= 100

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner)))

# Run one session: $(1) mode, $(2) corner, $(3) output stem, $(4) settings that replace the block's
define flat_session
mkdir -p $(dir $(3)); rm -f $(3).txt; \
echo "flat timing: $(1) $(2) in $(3).log"; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCK=clk FLAT_RESULT=$(3).txt FLAT_REPORT=$(3).rpt \
  FLAT_LIBS="$(subst _SS_,_$(2)_,$(CELL_LIBS)) $(SRAM_LIBS)" FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final.spef \
  FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_DIR)/final.v FLAT_BLOCK_SPEF=$(FLAT_BLOCK_DIR)/final.spef \
  FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_TOP)_$(1).sdc \
  FLAT_SRAM_CELLS='fakeram*' FLAT_GATE_CELLS='ICG*' FLAT_SELECT_TOP='u_bist.run_q*' \
  FLAT_SELECT_BLOCK='u_mbist.owned_q* u_mbist.select_q*' \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) $(4) \
  $(FLAT_TOOL) -exit scripts/flat_timing.tcl > $(3).log 2>&1; status=$$?; \
grep -h "^flat timing:" $(3).log; \
if [ ! -s $(3).txt ]; then \
  echo "$(1) $(2) FAIL: the session stopped with status $$status at: $$(grep -m 1 -h '^Error\|ERROR' $(3).log)" > $(3).txt; \
fi
endef

# Check every result line and write the summary: $(1) result stems, $(2) summary
# A line is read only in one of the forms that the script writes, so that a changed report
# fails here instead of passing unread.
define flat_summary
for stem in $(1); do \
  [ -s $$stem.txt ] || echo "$$(basename $$stem | tr _ " ") FAIL: no result" > $$stem.txt; \
done; \
{ echo "mode  corner  setup_ps hold_ps insertion_ps skew_ps path_skew_ps clock_pins srams  result"; \
  cat $(addsuffix .txt,$(1)); } > $(2).new; \
awk -v insertion=$(FLAT_INSERTION_LIMIT) -v skew=$(FLAT_SKEW_LIMIT) ' \
  function figures(ok, i) { ok = 1; for (i = 3; i <= 9; i++) if ($$i !~ /^-?[0-9]+(\.[0-9]+)?$$/) ok = 0; return ok } \
  NR == 1 { print; next } \
  $$3 == "FAIL:" { print; failed++; next } \
  NF == 10 && $$10 == "PASS" && figures() { print; next } \
  NF > 10 && $$10 == "FAIL:" && figures() { print; failed++; next } \
  { print "FAIL: cannot read the line: " $$0; failed++ } \
  END { \
    print ""; \
    print "limits: insertion " insertion " ps, skew " skew " ps"; \
    if (NR < 2) { print "FAIL: no results"; failed++ } \
    print (failed ? "flat timing: FAIL, " failed " of " NR - 1 " lines" : "flat timing: PASS"); \
    exit (failed > 0) }' $(2).new > $(2); \
status=$$?; rm -f $(2).new; \
[ ! -s $(FLAT_INPUTS)/list.txt ] || cat $(FLAT_INPUTS)/list.txt >> $(2); \
cat $(2); test $$status -eq 0
endef

.PHONY: flat-timing flat-timing-bad

# Copy the routed inputs once, so that every session times the same layout
FLAT_INPUTS    := $(FLAT_BUILD)/inputs
FLAT_COPIES    := $(FLAT_TOP_DIR)/final.v,$(FLAT_TOP).v $(FLAT_TOP_DIR)/final.spef,$(FLAT_TOP).spef \
                  $(FLAT_BLOCK_DIR)/final.v,$(FLAT_BLOCK).v $(FLAT_BLOCK_DIR)/final.spef,$(FLAT_BLOCK).spef
FLAT_SNAPSHOT  := FLAT_TOP_NETLIST=$(FLAT_INPUTS)/$(FLAT_TOP).v FLAT_TOP_SPEF=$(FLAT_INPUTS)/$(FLAT_TOP).spef \
                  FLAT_BLOCK_NETLIST=$(FLAT_INPUTS)/$(FLAT_BLOCK).v FLAT_BLOCK_SPEF=$(FLAT_INPUTS)/$(FLAT_BLOCK).spef

# Time every mode at every corner, one session each
flat-timing:
	@rm -rf $(FLAT_INPUTS); mkdir -p $(FLAT_INPUTS)
	@for pair in $(FLAT_COPIES); do \
	  source=$${pair%,*}; \
	  if cp -p $$source $(FLAT_INPUTS)/$${pair#*,} 2>/dev/null; then \
	    echo "input: $$source of $$(date -r $$source '+%F %T')" | tee -a $(FLAT_INPUTS)/list.txt; \
	  else \
	    echo "input: $$source is missing" | tee -a $(FLAT_INPUTS)/list.txt; \
	  fi; \
	done
	@$(foreach run,$(FLAT_RUNS),$(call flat_session,$(word 1,$(subst _, ,$(notdir $(run)))),$(word 2,$(subst _, ,$(notdir $(run)))),$(run),$(FLAT_SNAPSHOT)); )
	@$(call flat_summary,$(FLAT_RUNS),$(FLAT_BUILD)/summary.txt)

# Show the check failing on bad inputs
# The tiny case's partitions clock their register through ten buffers more than the top's, so its
# skew is over the limit. Its second partition file lacks two nets, and the real block is given a
# top parasitics file that does not exist.
FLAT_CASE      := tests/cases/flat_tiny
FLAT_TINY      := FLAT_TOP=flat_tiny_top FLAT_BLOCK=flat_tiny_block FLAT_SDC=$(FLAT_CASE).sdc FLAT_SELECT_TOP= FLAT_SELECT_BLOCK= \
                  FLAT_TOP_NETLIST=$(FLAT_CASE)_top.v FLAT_TOP_SPEF=$(FLAT_CASE)_top.spef \
                  FLAT_BLOCK_NETLIST=$(FLAT_CASE)_block.v FLAT_BLOCK_SPEF=$(FLAT_CASE)_block.spef

# Expect one case to fail for its reason: $(1) output stem, $(2) reason, $(3) mode, $(4) settings
define flat_expect_fail
$(call flat_session,$(3),SS,$(1),$(4)); \
cat $(1).txt; \
if grep -q "FAIL: .*$(2)" $(1).txt; then \
  echo "flat timing: $(notdir $(1)) failed, as it must"; \
else \
  echo "flat timing: $(notdir $(1)) did not fail for its reason"; exit 1; \
fi
endef

flat-timing-bad:
	@$(call flat_expect_fail,$(FLAT_BUILD)/cases/tiny_skew,skew [0-9.]* ps over,func,$(FLAT_TINY))
	@$(call flat_expect_fail,$(FLAT_BUILD)/cases/missing_spef,missing input,func,FLAT_TOP_SPEF=$(FLAT_BUILD)/cases/absent.spef)
	@$(call flat_expect_fail,$(FLAT_BUILD)/cases/partial_spef,parasitics do not annotate,func,$(FLAT_TINY) FLAT_BLOCK_SPEF=$(FLAT_CASE)_block_partial.spef FLAT_SKEW_LIMIT=1000)
	@$(call flat_expect_fail,$(FLAT_BUILD)/cases/no_select,BIST select registers. expected,func,$(FLAT_TINY) FLAT_SELECT_BLOCK='u_mbist.select_q*' FLAT_SKEW_LIMIT=1000)
