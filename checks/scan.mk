# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the final netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST        ?= build/flow/6_final.v
SCAN_CHAINS         ?= build/flow/scan_chains.txt
SCAN_TIMEOUT        ?= 1800
SCAN_SELFTEST_CHAIN ?= 3
SCAN_BUILD          := build/checks/scan

.PHONY: scan-shift scan-shift-selftest

# Shift through all chains of the netlist
scan-shift:
	python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_BUILD)/shift --timeout $(SCAN_TIMEOUT)

# A copy with one flop bypassed must fail on that chain, one shift short.
scan-shift-selftest:
	@python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --skip-flop $(SCAN_SELFTEST_CHAIN) --write $(SCAN_BUILD)/selftest/skip.v
	@if python3 checks/scan_shift.py --netlist $(SCAN_BUILD)/selftest/skip.v --chains $(SCAN_CHAINS) \
	    --out $(SCAN_BUILD)/selftest --timeout $(SCAN_TIMEOUT) > /dev/null; then \
	    echo "scan_shift.py passed a netlist with a bypassed flop"; exit 1; \
	fi
	@short=$$(awk '$$1 == "chain" && $$2 == $(SCAN_SELFTEST_CHAIN) {print $$6 - 1}' $(SCAN_CHAINS)); \
	grep -q "^SCAN SHIFT FAIL chain $(SCAN_SELFTEST_CHAIN): scan_out repeats scan_in after $$short shifts [a-z ]*, the record gives [0-9]* shifts [a-z ]*$$" \
	    $(SCAN_BUILD)/selftest/scan_shift.log || { tail -1 $(SCAN_BUILD)/selftest/scan_shift.log; exit 1; }
	@echo "scan_shift.py refused the netlist with a bypassed flop as expected"
