# ----------------------------------------------------------------------------
# eco.mk : ECO c1 on the released placement
# ----------------------------------------------------------------------------

# The patched copy of the project and its own build folder. The frozen
# stages of the copy run on the ECO's placement and on the ECO's edits of
# the global route, so its own place stage is never made there, and its
# grt stage only inside c1-grt (make -o place -o grt).
C1_SRC      := build/c1/src
C1_BUILD    := build/flow
C1_MAKE      = $(MAKE) -C $(C1_SRC) THREADS=$(THREADS)

.PHONY: c1-src c1-synth c1-place c1-grt c1-gds c1-signoff c1-ci c1-bench c1-update c1-picture

# The copy's place and grt stages are the ECO's own (c1-place, c1-grt), so
# every later make in the copy leaves them out.
C1_OWN      := -o place -o grt

# ============================================================================
# Copy
# ============================================================================

# Every tracked file, then the patch and the ECO's own sign-off record.
# The copy's build folder stays.
c1-src:
	@command -v patch > /dev/null || { echo "c1-src: patch is missing (apt-get install patch)"; exit 1; }
	@mkdir -p $(C1_SRC)/build
	find $(C1_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(C1_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(C1_SRC) < eco/c1/c1.patch
	cp eco/c1/signoff.csv $(C1_SRC)/runs/signoff.csv

c1-synth: c1-src
	$(C1_MAKE) synth

# ============================================================================
# Patch
# ============================================================================

# Run inside the copy, with C1_BASE the released build. Its hash stands as
# the copy's place stage, which the frozen tree stage reads.
C1_BASE ?=

c1-place:
	@test -n "$(C1_BASE)" || { echo "c1-place runs in the patched copy with C1_BASE set"; exit 1; }
	$(call stage,place,$(BUILD)/4_place.odb,$(C1_BASE)/place.hash $(C1_BASE)/1_synth.v $(BUILD)/synth.hash eco/c1/plan.py eco/c1/patch.tcl flow/setup.tcl constraints/mtr_func.sdc,\
	    cp $(C1_BASE)/4_place.odb $(BUILD)/c1_start.odb && \
	    cp $(C1_BASE)/1_synth.v $(BUILD)/c1_released.v && \
	    cp $(C1_BASE)/2_floorplan.odb $(C1_BASE)/3_pdn.odb $(C1_BASE)/3_scan.odb $(BUILD)/ && \
	    mkdir -p $(BUILD)/reports && \
	    $(OPENROAD) eco/c1/patch.tcl)

# Run inside the copy. The frozen grt stage runs as it is, and its result
# and hash are kept as 5_grt_frozen.odb and grt_frozen.hash; the ECO's
# edits on it (eco/c1/fix.tcl, which says why, with the clock slews that
# eco/c1/leaves.tcl reads at TT) then write 5_grt.odb, and
# this stage's hash stands as the copy's grt stage, which the frozen route
# stage reads. The frozen grt stage reruns only when its own inputs change.
# The frozen tree stage comes first, since its hash is one of the inputs.
C1_GRT_INPUTS := $(BUILD)/cts.hash flow/shift_hold.tcl flow/global_route.tcl flow/port_hold.tcl \
                 constraints/mtr_shift.sdc eco/c1/leaves.tcl eco/c1/fix.tcl flow/setup.tcl flow/scenes.tcl constraints/mtr_func.sdc

c1-grt: cts
	$(call stage,grt,$(BUILD)/5_grt.odb,$(C1_GRT_INPUTS),\
	    if [ -f $(BUILD)/grt_frozen.hash ] && [ -f $(BUILD)/5_grt_frozen.odb ]; then \
	        cp $(BUILD)/grt_frozen.hash $(BUILD)/grt.hash && cp $(BUILD)/5_grt_frozen.odb $(BUILD)/5_grt.odb; \
	    fi && \
	    $(MAKE) -o place grt && \
	    cp $(BUILD)/grt.hash $(BUILD)/grt_frozen.hash && cp $(BUILD)/5_grt.odb $(BUILD)/5_grt_frozen.odb && \
	    $(OPENROAD) eco/c1/leaves.tcl && $(OPENROAD) eco/c1/fix.tcl)

# ============================================================================
# Layout and sign-off
# ============================================================================

c1-gds: place c1-synth
	$(C1_MAKE) c1-place C1_BASE=$(abspath $(BUILD))
	$(C1_MAKE) -o place c1-grt
	$(C1_MAKE) $(C1_OWN) gds

c1-signoff: place c1-synth
	$(C1_MAKE) c1-place C1_BASE=$(abspath $(BUILD))
	$(C1_MAKE) -o place c1-grt
	$(C1_MAKE) $(C1_OWN) signoff-layout SIGNOFF_CONFIG=signoff/mtr_c1.toml \
	    ROUTE_THREADS=$(ROUTE_THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# The patched copy's model tests, four-state reset run, sign-off function
# checks and random-start bench runs, for CI
c1-ci: c1-src
	$(C1_MAKE) model-test fourstate
	$(C1_MAKE) c1-bench SIGNOFF_THREADS=$(SIGNOFF_THREADS)
	$(C1_MAKE) bench-random-start

c1-bench:
	signoff run signoff/mtr_c1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/c1-bench

# ============================================================================
# Committed files of the ECO's layout
# ============================================================================

# The hand-off views and the sign-off record of the copy's last sign-off
# run, committed under eco/c1/, and the README's picture
c1-update:
	$(C1_MAKE) $(C1_OWN) views-update
	cp $(addprefix $(C1_SRC)/views/,$(COMMITTED_VIEWS)) eco/c1/views/
	cp $(C1_SRC)/runs/signoff.csv eco/c1/signoff.csv

c1-picture:
	$(C1_MAKE) $(C1_OWN) picture
	cp $(C1_SRC)/doc/images/mtr_route.png doc/images/mtr_route.png
