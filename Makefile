# ----------------------------------------------------------------------------
# Makefile : build and check targets of the rejector
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       := build/flow
DESIGN_JSON ?= design.json
THREADS     ?= 8
OPENROAD    := openroad -exit -no_init -threads $(THREADS)
ORFS_WORK   := $(abspath $(BUILD))/orfs
ORFS_OUT    := $(ORFS_WORK)/results/asap7/mtr/base
ORFS_LOG    := $(ORFS_WORK)/logs/asap7/mtr/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
ORFS_MAKE   := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
               DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
               DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# ============================================================================
# Stages
# ============================================================================

# A stage runs again only when the content of its inputs changes. Its hash
# is kept beside its output and written after the stage succeeds.
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/logs
	@hash=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1).hash; \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	    echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan pdn scan place cts grt route eco eco-route finish gds

synth:
	$(call stage,synth,$(BUILD)/1_synth.v,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth_arrays.tcl constraints/mtr_func.sdc,\
	    $(ORFS_MAKE) clean_synth && $(ORFS_MAKE) synth && \
	    cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v && \
	    mkdir -p $(BUILD)/reports && cp $(ORFS_WORK)/reports/asap7/mtr/base/synth_stat.txt $(BUILD)/reports/)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl constraints/mtr_func.sdc,\
	    $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/3_pdn.odb,$(BUILD)/floorplan.hash flow/pdn.tcl flow/pdn_grid.tcl,\
	    $(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(BUILD)/3_scan.odb,$(BUILD)/pdn.hash flow/scan_insert.tcl,\
	    $(OPENROAD) flow/scan_insert.tcl)

# PLACE_REPAIR=0 places without timing drive and stops after scan
# stitching and legalization, without timing repair, which is all that
# CI's checks read.
PLACE_REPAIR ?= 1

place: scan
	@printf 'repair %s\n' $(PLACE_REPAIR) > $(BUILD)/place.settings
	$(call stage,place,$(BUILD)/4_place.odb,$(BUILD)/scan.hash $(BUILD)/place.settings flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl constraints/mtr_func.sdc,\
	    MTR_PLACE_REPAIR=$(PLACE_REPAIR) $(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/5_cts.odb,$(BUILD)/place.hash flow/setup.tcl flow/scenes.tcl flow/cts.tcl flow/cts_tree.tcl flow/port_registers.tcl flow/scan_ends.tcl constraints/mtr_func.sdc,\
	    $(OPENROAD) flow/cts.tcl)

# The shift session buffers the reset synchronizers' D pins, whose hold
# check exists in shift only, before the global route.
grt: cts
	$(call stage,grt,$(BUILD)/5_grt.odb,$(BUILD)/cts.hash flow/shift_hold.tcl flow/global_route.tcl flow/port_hold.tcl constraints/mtr_shift.sdc,\
	    $(OPENROAD) flow/shift_hold.tcl && $(OPENROAD) flow/global_route.tcl)

# The router gets more threads than the other stages, and its result
# repeats only at this count. Its memory follows the batch of worker
# regions that it builds at once, not its thread count: 41 to 45.5 GB at
# 14 threads (route_05) and up to 42.8 GB at 10 (route_06), with swap
# beside it. With the C library's allocator it held 35 GB at a fifth of
# its first pass and then ran in swap (route_01, route_02), so it runs with
# jemalloc (Debian's libjemalloc2). ROUTE_ITERATIONS is the last router
# iteration, counted from 0 (1 runs two); a capped run ends with the
# violations that are left and is only a trial. The settings are written
# to a file that is one of the stage's inputs, so a change reruns it.
ROUTE_THREADS    ?= 14
ROUTE_ITERATIONS ?= 25
JEMALLOC         ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# ROUTE_WORKER_SIZE below 7 routes the first three iterations with smaller
# worker regions, run step by step (flow/route.tcl says why). It is a trial
# setting until a full route has measured it.
ROUTE_WORKER_SIZE ?= 7

# Router peak of run release_02 (its own "peak = 47801.40 (MB)" line, the
# same as the stage's largest resident size of 48,948,632 kB). Before pin
# access the stage compares it, plus the margin, with MemAvailable and
# SwapFree, and stops at once when they fall short, because a machine of
# this size without swap kills the router in its first iteration after
# about half an hour. ROUTE_MEMORY_CHECK=0 routes without the check, and
# the setting is written to route.settings with the others.
ROUTE_PEAK_MB      := 47801
ROUTE_PEAK_RUN     := release_02
ROUTE_MARGIN_MB    := 2000
ROUTE_MEMORY_CHECK ?= 1
ROUTE_MEMORY_GUARD := $(if $(filter 0,$(ROUTE_MEMORY_CHECK)),,\
    python3 scripts/check_route_memory.py /proc/meminfo $(ROUTE_PEAK_MB) $(ROUTE_MARGIN_MB) $(ROUTE_PEAK_RUN) &&)

route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	@printf 'threads %s\niterations %s\nworker size %s\nmemory check %s\n' \
	    $(ROUTE_THREADS) $(ROUTE_ITERATIONS) $(ROUTE_WORKER_SIZE) $(ROUTE_MEMORY_CHECK) > $(BUILD)/route.settings
	$(call stage,route,$(BUILD)/5_route.odb,$(BUILD)/grt.hash $(BUILD)/route.settings flow/route.tcl,\
	    $(ROUTE_MEMORY_GUARD) \
	    MTR_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) MTR_ROUTE_WORKER_SIZE=$(ROUTE_WORKER_SIZE) \
	    LD_PRELOAD=$(JEMALLOC) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl)

# The planted machine without swap must be refused, a file without its
# SwapFree line too, and the same machine must pass against a smaller peak.
ROUTE_MEMORY_BAD := tests/cases/route_memory_bad

.PHONY: route-memory-selftest
route-memory-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_route_memory.py $(ROUTE_MEMORY_BAD)/meminfo $(ROUTE_PEAK_MB) $(ROUTE_MARGIN_MB) $(ROUTE_PEAK_RUN) \
	        > $(BUILD)/route_memory_selftest.log 2>&1; then \
	    echo "check_route_memory.py passed a machine without swap"; exit 1; \
	fi
	@grep -q "^ROUTE MEMORY FAIL: 46,109 MB free (MemAvailable 46,109 MB, SwapFree 0 MB) against 49,801 MB needed" \
	    $(BUILD)/route_memory_selftest.log || { cat $(BUILD)/route_memory_selftest.log; exit 1; }
	@grep -q "ROUTE_MEMORY_CHECK=0" $(BUILD)/route_memory_selftest.log || { cat $(BUILD)/route_memory_selftest.log; exit 1; }
	@if python3 scripts/check_route_memory.py $(ROUTE_MEMORY_BAD)/meminfo_cut $(ROUTE_PEAK_MB) $(ROUTE_MARGIN_MB) $(ROUTE_PEAK_RUN) \
	        > $(BUILD)/route_memory_selftest.log 2>&1; then \
	    echo "check_route_memory.py passed a meminfo file without SwapFree"; exit 1; \
	fi
	@grep -q "^ROUTE MEMORY FAIL: .*meminfo_cut: no SwapFree line" $(BUILD)/route_memory_selftest.log \
	    || { cat $(BUILD)/route_memory_selftest.log; exit 1; }
	@python3 scripts/check_route_memory.py $(ROUTE_MEMORY_BAD)/meminfo 40000 $(ROUTE_MARGIN_MB) $(ROUTE_PEAK_RUN) \
	    > $(BUILD)/route_memory_selftest.log 2>&1 || { cat $(BUILD)/route_memory_selftest.log; exit 1; }
	@echo "check_route_memory.py refused the planted machine and the cut file as expected"

# Hold and slew repair on the routed database by threshold-flavor swaps
# (LVT and SLVT twins share their layout), so no wire changes. Each session
# loads one corner, as sign-off does: repair at SS, FF and TT in turn, then
# SS setup and hold judged again, and reports of both modes at each corner,
# side by side (flow/eco_swap.tcl says why).
ECO_REPORTS := func:TT func:FF shift:SS shift:TT shift:FF

# SLEW_WIDE=1 lets the slew pass try the driver of the driver's input and
# the loads over the limit as well, a trial that is off by default.
SLEW_WIDE ?= 0

eco: route
	@printf 'slew wide %s\n' $(SLEW_WIDE) > $(BUILD)/eco.settings
	$(call stage,eco,$(BUILD)/5_eco.odb,$(BUILD)/route.hash $(BUILD)/eco.settings flow/setup.tcl flow/scenes.tcl flow/eco_swap.tcl constraints/mtr_func.sdc constraints/mtr_shift.sdc,\
	    for step in extract repair_ss repair_ff repair_tt check_ss; do \
	        MTR_ECO_STEP=$$step MTR_SLEW_WIDE=$(SLEW_WIDE) $(OPENROAD) flow/eco_swap.tcl > $(BUILD)/logs/eco_$$step.log 2>&1 \
	            || { echo "eco $$step failed: log in $(BUILD)/logs/eco_$$step.log"; exit 1; }; \
	    done && \
	    pids=""; for report in $(ECO_REPORTS); do \
	        MTR_ECO_STEP=report MTR_ECO_MODE=$${report%:*} MTR_ECO_CORNER=$${report#*:} \
	            openroad -exit -no_init -threads 2 flow/eco_swap.tcl > $(BUILD)/logs/eco_report_$${report%:*}_$${report#*:}.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    test $$status = 0 || { echo "an eco report session failed: logs in $(BUILD)/logs/eco_report_*.log"; exit 1; })

# Hold, slew and clock slew repair with new cells, one session a mode, then
# a detailed route of the touched nets with jemalloc. It is kept out of
# make gds: on this block the router's first iteration covers the whole
# die whatever the guides, and its memory rose past the machine's
# (eco_02, eco_03). The functional session's thread count is written to a
# file that is one of the stage's inputs, because the route of the touched
# nets repeats only at one count.
ECO_THREADS ?= 8

eco-route: route
	@test -f $(JEMALLOC) || { echo "eco-route: $(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	@printf 'threads %s\n' $(ECO_THREADS) > $(BUILD)/eco_route.settings
	$(call stage,eco_route,$(BUILD)/5_eco_route.odb,$(BUILD)/route.hash $(BUILD)/eco_route.settings flow/setup.tcl flow/scenes.tcl flow/eco.tcl constraints/mtr_func.sdc constraints/mtr_shift.sdc,\
	    MTR_ECO_MODE=shift $(OPENROAD) flow/eco.tcl && \
	    MTR_ECO_MODE=func LD_PRELOAD=$(JEMALLOC) openroad -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl)

finish: eco
	$(call stage,finish,$(BUILD)/6_final.odb,$(BUILD)/eco.hash flow/finish.tcl,\
	    $(OPENROAD) flow/finish.tcl)

# The technology file lists its LEFs relative to the DEF's folder, so it is
# written there, or the GDS loses its vias with only a warning.
PLATFORM    := $(FLOW_HOME)/platforms/asap7
GDS_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
               $(PLATFORM)/lef/fakeram_256x64.lef
GDS_CELLS   := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: finish
	$(call stage,gds,$(BUILD)/6_final.gds,$(BUILD)/finish.hash,\
	    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	        --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD)) && \
	    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mtr -rd in_def=$(BUILD)/6_final.def \
	        -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(BUILD)/6_final.gds \
	        -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# The README's picture of the routed layout, written from the final GDS
# (doc/images/mtr_route.png is generated by this target).
.PHONY: picture
picture: gds
	rm -f doc/images/mtr_route.png
	klayout -zz -rd gds=$(BUILD)/6_final.gds -rd image=doc/images/mtr_route.png -r flow/route_picture.py
	@test -s doc/images/mtr_route.png || { echo "picture: flow/route_picture.py wrote no picture"; exit 1; }

# ============================================================================
# Checks
# ============================================================================

.PHONY: early floorplan-check floorplan-check-selftest

early: place
	signoff run signoff/mtr.toml --early $(BUILD)/4_place.odb --out build/signoff-early

floorplan-check: place
	$(OPENROAD) flow/floorplan_report.tcl > $(BUILD)/logs/floorplan_report.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan_report.log; exit 1; }
	python3 scripts/check_floorplan.py $(BUILD)/reports/floorplan.rpt

# The bad case must be refused, and for the reason that it plants.
floorplan-check-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/floorplan.rpt > $(BUILD)/floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan.py passed a bad report"; exit 1; \
	fi
	@grep -q "FAIL orientation" $(BUILD)/floorplan_selftest.log || { cat $(BUILD)/floorplan_selftest.log; exit 1; }
	@echo "check_floorplan.py refused the bad report as expected"

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean

clean:
	rm -rf $(BUILD) build/signoff-early

include checks.mk
