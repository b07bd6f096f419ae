# ----------------------------------------------------------------------------
# views.mk : hand-off views of the block for the chip top
# ----------------------------------------------------------------------------

VIEWS      := $(BUILD)/views
VIEW_FILES := mtr.gds mtr.lef mtr.v mtr.spef mtr_ss.lib mtr_ff.lib mtr_func.sdc mtr_shift.sdc
PARASITICS ?= extract

.PHONY: views

# The views run on two threads unless THREADS is given on the command line,
# whatever the flow stages use.
views: THREADS = 2

# Every view is written again on each call, so none can be left over from
# an older database.
views:
	@for file in $(BUILD)/6_final.odb $(BUILD)/6_final.gds; do \
	    test -s $$file || { echo "VIEWS FAIL $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES))

	@echo "views: LEF, netlist and SPEF, log in $(BUILD)/logs/views.log"
	@MTR_BUILD=$(BUILD) MTR_PARASITICS=$(PARASITICS) openroad -exit -no_init -threads $(THREADS) flow/views.tcl \
	    > $(BUILD)/logs/views.log 2>&1 || { tail -20 $(BUILD)/logs/views.log; echo "VIEWS FAIL flow/views.tcl"; exit 1; }

	@for corner in SS FF; do \
	    log=$(BUILD)/logs/timing_model_$$corner.log; \
	    echo "views: $$corner Liberty model, log in $$log"; \
	    MTR_BUILD=$(BUILD) MTR_CORNER=$$corner openroad -exit -no_init -threads $(THREADS) flow/timing_model.tcl \
	        > $$log 2>&1 || { tail -20 $$log; echo "VIEWS FAIL flow/timing_model.tcl at $$corner"; exit 1; }; \
	done

	@cp $(BUILD)/6_final.gds $(VIEWS)/mtr.gds
	@cp constraints/mtr_func.sdc constraints/mtr_shift.sdc $(VIEWS)/

	@missing=""; \
	for file in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "VIEWS FAIL missing or empty in $(VIEWS):$$missing"; exit 1; fi
	@echo "VIEWS PASS $(words $(VIEW_FILES)) views in $(VIEWS), SPEF by $(PARASITICS)"
