# Spare report and check

SPARE_BUILD      ?= $(CHECKS_BUILD)/spares
SPARE_TIMEOUT    ?= 600
# CI places the partition only, so the partition's bad cases start from its placed database
# unless a routed one is given
SPARE_BAD_DB     ?= $(PORT_BUILD)/5_dplace.odb
SPARE_BAD_TOP_DB ?= $(TOP_BUILD)/final.odb

# Bad cases, each with the start of the FAIL line that it must give
SPARE_CASES     := floating signal loaded removed resized unfixed touchable off_chain clock enable data \
                   beyond_reach few_groups
SPARE_TOP_CASES := off_chain tap_clock beyond_reach

spare_expect_floating     := spare_g01_NAND2x1_0/B floats
spare_expect_signal       := spare_g01_NOR2x1_0/A is on
spare_expect_loaded       := spare_g01_BUFx2_0/Y drives a load
spare_expect_removed      := spare_g01_XOR2x1_0 (XOR2x1) is missing
spare_expect_resized      := spare_g01_INVx1_1 is INVx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L
spare_expect_unfixed      := spare_g01_OR2x2_0 is PLACED, not FIRM
spare_expect_touchable    := spare_g01_TIEHIx1 is not dont_touch
spare_expect_off_chain    := spare_g01_SDFHx1_0 is on no scan chain
spare_expect_clock        := spare_g01_SDFHx1_1/CLK is not fed from clk
spare_expect_enable       := spare_g01_SDFHx1_1/SE is not fed from scan_en
spare_expect_data         := spare_g01_SDFHx1_1/D is on spare_g01_hi
spare_expect_beyond_reach := reach of the
spare_expect_few_groups   := fewer spare groups than
spare_expect_tap_clock    := spare_tap_DFFHQNx1_0/CLK is on

# Run the check: $(1) level, $(2) database, $(3) report, $(4) log
define spare_check
	echo "spares: $(1) $(2)"; mkdir -p $(dir $(3)) $(dir $(4)); \
	SPARE_DB=$(2) SPARE_REPORT=$(3) SETTINGS=flow/$(1).tcl \
	  timeout $(SPARE_TIMEOUT) $(PNR) -exit -no_init scripts/spare_check.tcl > $(4) 2>&1; \
	status=$$?; grep "^spares:\|^ok:\|^FAIL:\|Error" $(4); \
	if [ $$status -eq 124 ]; then echo "spares: time-out after $(SPARE_TIMEOUT) s"; fi; \
	test $$status -eq 0 && test "$$(tail -1 $(4))" = "spares: passed"
endef

# Make one bad case and show the check failing on it for its own reason: $(1) level, $(2) good
# database, $(3) case
define spare_case
	work=$(SPARE_BUILD)/$(1)_$(3); mkdir -p $$work; \
	SPARE_DB=$(2) SPARE_CASE=$(3) SPARE_OUTPUT=$$work/bad.odb \
	  timeout $(SPARE_TIMEOUT) $(PNR) -exit -no_init scripts/spare_cases.tcl > $$work/case.log 2>&1 \
	  || { tail -5 $$work/case.log; echo "spares: case $(3) could not be made"; exit 1; }; \
	if $(call spare_check,$(1),$$work/bad.odb,$$work/spares.rpt,$$work/check.log); then \
	  echo "spares: case $(3) passed, but it must fail"; exit 1; \
	elif ! grep "^FAIL: " $$work/check.log | grep -qF "FAIL: $(spare_expect_$(3))"; then \
	  echo "spares: case $(3) failed, but not with \"FAIL: $(spare_expect_$(3))\""; exit 1; \
	else \
	  echo "spares: case $(3) failed, as it must"; \
	fi;
endef

.PHONY: check-spares check-spares-port check-spares-top check-spares-bad check-spares-bad-top

check-spares: check-spares-port check-spares-top

check-spares-port: $(PORT_BUILD)/final.odb
	@$(call spare_check,rbp_port,$<,$(PORT_BUILD)/reports/spares.rpt,$(PORT_BUILD)/logs/check_spares.log)

check-spares-top: $(TOP_BUILD)/final.odb
	@$(call spare_check,rbp_top,$<,$(TOP_BUILD)/reports/spares.rpt,$(TOP_BUILD)/logs/check_spares.log)

# Pass the good database first, then fail each case made from it
check-spares-bad: $(SPARE_BAD_DB)
	@$(call spare_check,rbp_port,$<,$(SPARE_BUILD)/rbp_port_good/spares.rpt,$(SPARE_BUILD)/rbp_port_good/check.log)
	@$(foreach case,$(SPARE_CASES),$(call spare_case,rbp_port,$<,$(case)))

check-spares-bad-top: $(SPARE_BAD_TOP_DB)
	@$(call spare_check,rbp_top,$<,$(SPARE_BUILD)/rbp_top_good/spares.rpt,$(SPARE_BUILD)/rbp_top_good/check.log)
	@$(foreach case,$(SPARE_TOP_CASES),$(call spare_case,rbp_top,$<,$(case)))

layout-ci: check-spares-bad
