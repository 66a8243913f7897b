# RESULTS
# Every figure that the documents quote comes from one of these targets.
.PHONY: results
results:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory sim-long
	$(MAKE) --no-print-directory pnr-seeds
	$(MAKE) --no-print-directory pnr bitstream
	$(MAKE) --no-print-directory ooc-store ooc-queue ooc-sched ooc-engine pnr-time
	$(MAKE) --no-print-directory ooc-rx ooc-hram ooc-gate ooc-host_frames
	$(MAKE) --no-print-directory ooc-switch ooc-switch_ingress ooc-learning_table ooc-frame_queue
