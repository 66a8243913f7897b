# PORT QUEUE ASSERTIONS ON PLANTED FAULTS
# Each copy of the queue carries one fault, and port_queue_tb must report
# the assertion named for it: inserts let in during a drain (the drain's
# bucket read against an insert's write, and the map word), head_settling
# taken from the pop instead of the link read it starts, a batch that never
# closes, a head index that is not advanced, inserts left out of count, and
# the two inputs of the entry read address swapped. The bucket assertion
# fires with its fault only on some stimulus seeds, so that copy runs on
# the default seed and on seeds 1 to 8, and each of its lines must appear
# in one of the runs.
QUEUE_BAD_BUILD     := $(BUILD)/queue_bad
QUEUE_BAD_WRAP      := rtl/wrap/generic/ram_sdp_512x36.sv rtl/wrap/generic/ram_tdp_2kx9.sv
QUEUE_BAD_VERILATOR := verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style
QUEUE_BAD_SEEDS     := 1 2 3 4 5 6 7 8

QUEUE_BAD_FAULT_1 := s/ \&\& !closing \&\& !draining \&\& !count\[8\]/ \&\& !closing \&\& !count[8]/
QUEUE_BAD_FAULT_2 := s/^  assign head_settling = load_link || load_entry/  assign head_settling = (pop \&\& !pop_last) || load_entry/
QUEUE_BAD_FAULT_3 := s/^      inserting_previous <= inserting;/      inserting_previous <= 1'b0;/
QUEUE_BAD_FAULT_4 := s/^        list_head <= link_rdata;/        list_head <= list_head;/
QUEUE_BAD_FAULT_5 := s/^      count      <= count + 9'(insert_accept) - 9'(pop);/      count      <= count - 9'(pop);/
QUEUE_BAD_FAULT_6 := s/^  assign entry_read_index = load_link ? link_rdata : bucket_head\[7:0\];/  assign entry_read_index = load_link ? bucket_head[7:0] : link_rdata;/

.PHONY: test-queue-bad

$(QUEUE_BAD_BUILD)/fault%/port_queue_tb: $(QUEUE_BAD_WRAP) rtl/sched/port_queue.sv tb/unit/sched/port_queue_tb.sv mk/queue_bad.mk
	@mkdir -p $(@D)
	sed "$(QUEUE_BAD_FAULT_$*)" rtl/sched/port_queue.sv > $(@D)/port_queue.sv
	! cmp -s rtl/sched/port_queue.sv $(@D)/port_queue.sv
	$(QUEUE_BAD_VERILATOR) --top-module port_queue_tb -Mdir $(@D) -o port_queue_tb $(QUEUE_BAD_WRAP) $(@D)/port_queue.sv \
	  tb/unit/sched/port_queue_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

test-queue-bad: $(foreach n,1 2 3 4 5 6,$(QUEUE_BAD_BUILD)/fault$(n)/port_queue_tb)
	for n in 2 3 4 5 6; do \
	  ! timeout 300 $(QUEUE_BAD_BUILD)/fault$$n/port_queue_tb +verilator+error+limit+1000 \
	    > $(QUEUE_BAD_BUILD)/fault$$n.log 2>&1 || exit 1; \
	done
	! timeout 300 $(QUEUE_BAD_BUILD)/fault1/port_queue_tb +verilator+error+limit+1000 > $(QUEUE_BAD_BUILD)/fault1.log 2>&1
	for seed in $(QUEUE_BAD_SEEDS); do \
	  ! timeout 300 $(QUEUE_BAD_BUILD)/fault1/port_queue_tb +verilator+seed+$$seed +verilator+error+limit+1000 \
	    >> $(QUEUE_BAD_BUILD)/fault1.log 2>&1 || exit 1; \
	done
	grep -q 'port_queue: bucket read and written together' $(QUEUE_BAD_BUILD)/fault1.log
	grep -q 'port_queue: map word read and written together' $(QUEUE_BAD_BUILD)/fault1.log
	grep -q 'port_queue: pop without a settled head' $(QUEUE_BAD_BUILD)/fault2.log
	grep -q 'port_queue: one batch with two due ticks' $(QUEUE_BAD_BUILD)/fault3.log
	grep -Eq 'port_queue: index [0-9]+ freed while not in use' $(QUEUE_BAD_BUILD)/fault4.log
	grep -q 'port_queue: pop of an empty queue' $(QUEUE_BAD_BUILD)/fault5.log
	grep -q 'port_queue: entry read and written together' $(QUEUE_BAD_BUILD)/fault6.log
	@echo "test-queue-bad: 6 planted queue faults, each reported by its assertion"
