# ----------------------------------------------------------------------------
# checks.mk : model, bench and project checks
# ----------------------------------------------------------------------------

SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIG  ?= signoff/mtr.toml

include checks/layout.mk checks/scan.mk checks/views.mk eco/eco.mk

.PHONY: model-test bench bench-random-start fourstate fourstate-selftest selftests ci signoff signoff-layout project-checks handoff \
        power-corners power-corners-selftest

# Reference model and generated cases
model-test:
	python3 -m pytest -q tests/test_model.py

# RTL bench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/mtr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Every bench run from random power-up flop values, eleven seeds and all ones
bench-random-start:
	RANDOM_START_JOBS=$(THREADS) ./tb/random_start.sh

# Four-state reset simulation
fourstate:
	./checks/fourstate.sh > /dev/null
	@tail -2 build/checks/fourstate/run.log | head -1

# Without resets every control output stays unknown, so the check must fail.
fourstate-selftest:
	@if ./checks/fourstate.sh +no_reset > /dev/null 2>&1; then \
	    echo "fourstate.sh passed a run without resets"; exit 1; \
	fi
	@grep -q "^FOURSTATE FAIL" build/checks/fourstate/run.log
	@echo "fourstate.sh refused the run without resets as expected"

# The scan shift self-test needs a final netlist, so it runs with the
# sign-off checks instead.
selftests: fourstate-selftest floorplan-check-selftest layout-selftests views-selftests power-corners-selftest \
           route-memory-selftest

# Continuous integration: checks first, then the flow through global
# placement and legalization, without the timing drive and repair of a
# full run, and last the function checks of ECO c1's patched copy
ci: PLACE_REPAIR = 0
ci: SIGNOFF_THREADS = 8
ci: model-test selftests fourstate bench bench-random-start floorplan-check early c1-ci

# Whole sign-off from the GDS, then the project's own checks. Each part
# runs even when an earlier one fails, and any failure fails the target.
# The project's checks run beside the sign-off command on two threads
# (about 20 minutes saved), with their output in a log that is printed
# when both have ended. The line calls make by name, not $(MAKE), so that
# make -n only prints it; the command line's variables reach it through
# MAKEFLAGS all the same.
SIGNOFF_MISSES := build/signoff_misses.txt

# The release is the ECO's layout, built in its patched copy
signoff: c1-signoff

# Sign-off of the layout in this folder's build, with SIGNOFF_CONFIG
signoff-layout: gds
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) views || echo "views" >> $(SIGNOFF_MISSES)
	mkdir -p $(BUILD)/logs; \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || echo "signoff run" >> $(SIGNOFF_MISSES) ) & \
	make -k project-checks THREADS=2 CLOCK_PARASITICS=$(BUILD)/6_final.spef > $(BUILD)/logs/project_checks.log 2>&1 \
	    || echo "project checks" >> $(SIGNOFF_MISSES); \
	wait; echo "project checks, from $(BUILD)/logs/project_checks.log:"; cat $(BUILD)/logs/project_checks.log
	$(MAKE) views-check views-check-selftests || echo "view checks" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "failed: $$(paste -sd, $(SIGNOFF_MISSES))"; exit 1; fi

project-checks: fourstate scan-shift scan-shift-selftest slvt-check utilization-check clock-check

# Hand-off views from the final database, their checks, and the checks'
# self-tests on planted faults
handoff: gds
	$(MAKE) views
	$(MAKE) views-check
	$(MAKE) views-selftests views-check-selftests

# ============================================================================
# Power at SS, TT and FF
# ============================================================================

# Routed database, its parasitics and the workload activity of a sign-off
# run (its activity check writes activity.tcl). POWER_REFERENCE, when set,
# is that run's instance table, and the TT figures must then agree with it.
POWER_ODB       ?= build/flow/6_final.odb
POWER_SPEF      ?= build/flow/6_final.spef
POWER_ACTIVITY  ?= build/signoff/mtr/activity/activity.tcl
POWER_REFERENCE ?=
POWER_OUT       := build/power

# One openroad session per corner, one after the other, to stay within two
# threads and one full-design session
power-corners:
	@mkdir -p $(POWER_OUT)
	@for corner in SS TT FF; do \
	    name=$$(echo $$corner | tr A-Z a-z); rm -f $(POWER_OUT)/power_$$name.tsv; \
	    echo "power $$corner: running, log in $(POWER_OUT)/power_$$name.log"; \
	    MTR_CORNER=$$corner MTR_ODB=$(POWER_ODB) MTR_SPEF=$(POWER_SPEF) MTR_ACTIVITY=$(POWER_ACTIVITY) \
	        MTR_REPORT=$(POWER_OUT)/power_$$name.tsv openroad -exit -no_init -threads 2 scripts/power_corner.tcl \
	        > $(POWER_OUT)/power_$$name.log 2>&1 || { tail -20 $(POWER_OUT)/power_$$name.log; exit 1; }; \
	done
	python3 scripts/power_by_unit.py $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
	    $(POWER_OUT)/power_ss.tsv $(POWER_OUT)/power_tt.tsv $(POWER_OUT)/power_ff.tsv

# A missing activity file must stop the session before it loads the design,
# and a table in which most pins have no workload activity must be refused.
power-corners-selftest:
	@mkdir -p $(POWER_OUT)
	@if MTR_CORNER=TT MTR_ODB=$(POWER_ODB) MTR_SPEF=$(POWER_SPEF) MTR_ACTIVITY=$(POWER_OUT)/no_activity.tcl \
	        MTR_REPORT=$(POWER_OUT)/selftest.tsv openroad -exit -no_init -threads 1 scripts/power_corner.tcl \
	        > $(POWER_OUT)/selftest_activity.log 2>&1; then \
	    echo "power_corner.tcl ran without an activity file"; exit 1; \
	fi
	@grep -q "no activity file" $(POWER_OUT)/selftest_activity.log || { cat $(POWER_OUT)/selftest_activity.log; exit 1; }
	@echo "power_corner.tcl refused the missing activity file as expected"
	@if python3 scripts/power_by_unit.py tests/cases/power_bad/power_tt.tsv > $(POWER_OUT)/selftest_table.log 2>&1; then \
	    echo "power_by_unit.py passed a table without workload activity"; exit 1; \
	fi
	@grep -q "^POWER FAIL TT: 40\.0% of 10 signal pins have workload activity, below 95%" $(POWER_OUT)/selftest_table.log \
	    || { cat $(POWER_OUT)/selftest_table.log; exit 1; }
	@grep -q "^POWER FAIL TT: 1 instances have no Liberty cell" $(POWER_OUT)/selftest_table.log \
	    || { cat $(POWER_OUT)/selftest_table.log; exit 1; }
	@echo "power_by_unit.py refused the planted table as expected"
