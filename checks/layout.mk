# ----------------------------------------------------------------------------
# layout.mk : SLVT share, utilization and clock checks
# ----------------------------------------------------------------------------

FINAL_ODB        ?= build/flow/6_final.odb
FLOORPLAN_ODB    ?= build/flow/2_floorplan.odb
LAYOUT_OUT       := build/checks/layout
LAYOUT_OPENROAD  := openroad -exit -no_init -threads 2

# Parasitics of the clock check. Left empty, the SS run extracts them from
# the wires of FINAL_ODB and the TT and FF runs read its SPEF. A SPEF file
# given here is read by all three. global_route estimates them from global
# routes, for a database without wires, and is refused by the check unless
# its development option is given.
CLOCK_PARASITICS ?=

ifeq ($(CLOCK_PARASITICS),)
CLOCK_ENV_SS     :=
CLOCK_ENV_OTHER  := MTR_SPEF=$(LAYOUT_OUT)/clocks_ss.spef
CLOCK_CHECK_ARGS :=
else ifeq ($(CLOCK_PARASITICS),global_route)
CLOCK_ENV_SS     := MTR_ESTIMATE=global_route
CLOCK_ENV_OTHER  := MTR_ESTIMATE=global_route
CLOCK_CHECK_ARGS := --allow-estimate
else
CLOCK_ENV_SS     := MTR_SPEF=$(CLOCK_PARASITICS)
CLOCK_ENV_OTHER  := MTR_SPEF=$(CLOCK_PARASITICS)
CLOCK_CHECK_ARGS :=
endif

# One openroad report. The old report goes first, so a failed run can never
# leave a stale one for the checker.
# $(call layout_report,NAME,ENVIRONMENT,SCRIPT)
define layout_report
	@mkdir -p $(LAYOUT_OUT)
	@rm -f $(LAYOUT_OUT)/$(1).rpt
	@echo "$(1): running, log in $(LAYOUT_OUT)/$(1).log"
	@$(2) MTR_REPORT=$(LAYOUT_OUT)/$(1).rpt $(LAYOUT_OPENROAD) $(3) > $(LAYOUT_OUT)/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT_OUT)/$(1).log; exit 1; }
endef

.PHONY: slvt-check utilization-check clock-check layout-selftests

# ============================================================================
# Checks
# ============================================================================

slvt-check:
	$(call layout_report,cells_final,MTR_ODB=$(FINAL_ODB),flow/report_cells.tcl)
	python3 scripts/check_slvt.py $(LAYOUT_OUT)/cells_final.rpt

utilization-check:
	$(call layout_report,cells_floorplan,MTR_ODB=$(FLOORPLAN_ODB),flow/report_cells.tcl)
	$(call layout_report,cells_final,MTR_ODB=$(FINAL_ODB),flow/report_cells.tcl)
	python3 scripts/check_utilization.py $(LAYOUT_OUT)/cells_floorplan.rpt $(LAYOUT_OUT)/cells_final.rpt

# One openroad session per corner, one after the other, to stay within two
# threads
clock-check:
	@rm -f $(LAYOUT_OUT)/clocks_ss.spef
	$(call layout_report,clocks_ss,MTR_ODB=$(FINAL_ODB) MTR_CORNER=SS $(CLOCK_ENV_SS),flow/report_clocks.tcl)
	$(call layout_report,clocks_tt,MTR_ODB=$(FINAL_ODB) MTR_CORNER=TT $(CLOCK_ENV_OTHER),flow/report_clocks.tcl)
	$(call layout_report,clocks_ff,MTR_ODB=$(FINAL_ODB) MTR_CORNER=FF $(CLOCK_ENV_OTHER),flow/report_clocks.tcl)
	python3 scripts/check_clocks.py $(CLOCK_CHECK_ARGS) \
	    $(LAYOUT_OUT)/clocks_ss.rpt $(LAYOUT_OUT)/clocks_tt.rpt $(LAYOUT_OUT)/clocks_ff.rpt

# ============================================================================
# Self-tests
# ============================================================================

# Each planted report must be refused, and for the reason that it plants.
layout-selftests:
	@mkdir -p $(LAYOUT_OUT)
	@if python3 scripts/check_slvt.py tests/cases/slvt_bad/cells.rpt > $(LAYOUT_OUT)/slvt_selftest.log 2>&1; then \
	    echo "check_slvt.py passed a bad report"; exit 1; \
	fi
	@grep -q "^SLVT SHARE FAIL 41\.2% (4,200 of 10,200 cells, above 35%)" $(LAYOUT_OUT)/slvt_selftest.log \
	    || { cat $(LAYOUT_OUT)/slvt_selftest.log; exit 1; }
	@echo "check_slvt.py refused the planted SLVT share as expected"
	@if python3 scripts/check_utilization.py tests/cases/utilization_bad/floorplan.rpt \
	        tests/cases/utilization_bad/final.rpt > $(LAYOUT_OUT)/utilization_selftest.log 2>&1; then \
	    echo "check_utilization.py passed a bad report"; exit 1; \
	fi
	@grep "^UTILIZATION FAIL" $(LAYOUT_OUT)/utilization_selftest.log | grep "start utilization 56\.[0-9]*% outside" \
	    | grep "not 3:2" | grep -q "die box differs" || { cat $(LAYOUT_OUT)/utilization_selftest.log; exit 1; }
	@echo "check_utilization.py refused the planted utilization and outline as expected"
	@if python3 scripts/check_clocks.py tests/cases/clock_bad/clocks_ss.rpt tests/cases/clock_bad/clocks_tt.rpt \
	        tests/cases/clock_bad/clocks_ff.rpt > $(LAYOUT_OUT)/clock_selftest.log 2>&1; then \
	    echo "check_clocks.py passed a bad report"; exit 1; \
	fi
	@grep -qx "CLOCK SKEW FAIL core_clk register skew 120\.0 ps at SS above 89 ps" $(LAYOUT_OUT)/clock_selftest.log \
	    || { cat $(LAYOUT_OUT)/clock_selftest.log; exit 1; }
	@echo "check_clocks.py refused the planted skew as expected"
