# RESULTS
# Every figure that the documents quote comes from one of these targets.
.PHONY: results
results:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory sim-long
	$(MAKE) --no-print-directory pnr-seeds
	$(MAKE) --no-print-directory pnr
	$(MAKE) --no-print-directory ooc-store ooc-heap ooc-sched ooc-engine pnr-time
