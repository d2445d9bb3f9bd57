# ----------------------------------------------------------------------------
# scan.mk
# Scan flush simulation and its deliberate failure
# ----------------------------------------------------------------------------

SCAN_ODB   ?= build/flow/final.odb
SCAN_BUILD ?= build/scan_flush

.PHONY: scan-flush scan-flush-fails

scan-flush:
	sh tests/scan/run.sh $(SCAN_ODB) $(SCAN_BUILD)/check

# An inverter on one scan input of chain 3 must fail the flush of that chain,
# not the tracing, the build or the run.
scan-flush-fails:
	mkdir -p $(SCAN_BUILD)/broken
	if SCAN_CASE=tests/cases/scan_broken_chain.tcl sh tests/scan/run.sh $(SCAN_ODB) $(SCAN_BUILD)/broken \
	    > $(SCAN_BUILD)/broken/check.log; then \
	  cat $(SCAN_BUILD)/broken/check.log; \
	  echo "FAIL the scan flush passed a chain with an inverted scan input"; \
	  exit 1; \
	fi
	cat $(SCAN_BUILD)/broken/check.log
	grep -q '^FAIL chain 3: scan_out\[3\] differs from scan_in\[3\] delayed by ' $(SCAN_BUILD)/broken/check.log
	test "$$(grep -c '^FAIL' $(SCAN_BUILD)/broken/check.log)" -eq 1
	test "$$(grep -c '^PASS' $(SCAN_BUILD)/broken/check.log)" -eq 8
	@echo "the scan flush failed on the inverted scan input, as intended"
