# BIST result crossing of the BIST control

BIST_CROSSING_WORK    ?= build/checks/bist_crossing
BIST_CROSSING_TCK     ?= 25 10 1
BIST_CROSSING_BAD_TCK ?= 10 1
BIST_CROSSING_CASE    := tests/cases/bist_ctrl_short_wait.patch
BIST_CROSSING_RTL     := rbp_bist_ctrl.v rbp_sync.v

# Run the crossing bench at each TCK and report each: $(1) RTL folder, $(2) work folder, $(3) TCK in MHz
define bist_crossing_runs
mkdir -p $(2); failed=0; \
for mhz in $(3); do \
  $(call sim_bench,rbp_bist_ctrl_tb,$(2)/tck_$$mhz.status,$(1)) $(addprefix $(1)/,$(BIST_CROSSING_RTL)) \
    tb/rbp_bist_ctrl_tb.sv +tck_mhz=$$mhz > $(2)/tck_$$mhz.log 2>&1; \
  if $(call sim_finished,$(2)/tck_$$mhz.status) && grep -q "^BENCH PASS$$" $(2)/tck_$$mhz.log; then \
    echo "bist crossing: TCK $$mhz MHz: PASS, $$(grep -h '^FIGURE smallest_margin_ns' $(2)/tck_$$mhz.log | cut -d' ' -f3) ns from the load to the end of the core side's wait"; \
  else \
    echo "bist crossing: TCK $$mhz MHz: FAIL: $$(grep -m 1 -h '^BENCH\|rror' $(2)/tck_$$mhz.log | cut -c1-240)"; failed=$$((failed + 1)); \
  fi; \
done; \
test $$failed -eq 0
endef

.PHONY: check-bist-crossing check-bist-crossing-bad

# Sweep a core reset over the result's crossing to the TAP side at the fastest, a middle and the slowest TCK
check-bist-crossing:
	$(if $(value sim_bench),,$(error sim_bench is not defined, include tools/tools.mk first))
	@rm -rf $(BIST_CROSSING_WORK)
	@$(call bist_crossing_runs,rtl,$(BIST_CROSSING_WORK),$(BIST_CROSSING_TCK))

# Show the bench failing on the crossing with the core side's wait after a reset cut to 128 cycles
check-bist-crossing-bad:
	$(if $(value sim_bench),,$(error sim_bench is not defined, include tools/tools.mk first))
	@rm -rf $(BIST_CROSSING_WORK)_bad
	@mkdir -p $(BIST_CROSSING_WORK)_bad/copy
	@cp -r rtl $(BIST_CROSSING_WORK)_bad/copy/rtl
	@patch -s -d $(BIST_CROSSING_WORK)_bad/copy -p1 < $(BIST_CROSSING_CASE)
	@if ( $(call bist_crossing_runs,$(BIST_CROSSING_WORK)_bad/copy/rtl,$(BIST_CROSSING_WORK)_bad,$(BIST_CROSSING_BAD_TCK)) ); then \
	  echo "bist crossing: the 128-cycle wait passed, but it must fail"; exit 1; \
	fi; \
	for mhz in $(BIST_CROSSING_BAD_TCK); do \
	  if ! grep -q "^BENCH FAIL .*result bits changed at" $(BIST_CROSSING_WORK)_bad/tck_$$mhz.log; then \
	    echo "bist crossing: the 128-cycle wait at TCK $$mhz MHz did not fail on the result crossing"; exit 1; \
	  fi; \
	done; \
	echo "bist crossing: the 128-cycle wait failed on the result crossing at each TCK, as it must"
