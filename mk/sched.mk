# SCHEDULER SOURCES
SCHED_RTL   := rtl/sched/wire_time.sv rtl/sched/port_queue.sv rtl/sched/sequence_state.sv rtl/sched/lookahead.sv \
               rtl/sched/flow_table.sv rtl/sched/calendar.sv rtl/sched/dispatcher.sv rtl/sched/scheduler.sv
SCHED_WRAP  := rtl/wrap/generic/ram_sdp_512x36.sv rtl/wrap/generic/ram_tdp_2kx9.sv
SCHED_BUILD := $(BUILD)/sched
SCHED_JOBS  ?= 3
SCHED_VERILATOR := verilator --binary --timing -O2 -j $(SCHED_JOBS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: lint-sched test-sched test-sched-bad

# LINT
lint-sched:
	verilator --lint-only -Wall tb/unit/sched/lint.vlt $(RTL_PKG) $(SCHED_WRAP) $(SCHED_RTL) --top-module scheduler
	TMPDIR=/tmp yosys -q -p "read_slang $(RTL_PKG) $(SCHED_WRAP) $(SCHED_RTL) --top scheduler; hierarchy -top scheduler; proc"

# UNIT TESTS
# A run counts only if it ends with its summary line and no failure.
$(SCHED_BUILD)/queue_tb/port_queue_tb: $(SCHED_WRAP) rtl/sched/port_queue.sv tb/unit/sched/port_queue_tb.sv
	@mkdir -p $(SCHED_BUILD)/queue_tb
	$(SCHED_VERILATOR) --top-module port_queue_tb -Mdir $(SCHED_BUILD)/queue_tb -o port_queue_tb $^

$(SCHED_BUILD)/unit_tb/scheduler_tb: $(RTL_PKG) $(SCHED_WRAP) $(SCHED_RTL) tb/unit/sched/scheduler_tb.sv
	@mkdir -p $(SCHED_BUILD)/unit_tb
	$(SCHED_VERILATOR) --top-module scheduler_tb -Mdir $(SCHED_BUILD)/unit_tb -o scheduler_tb $^

test-sched: lint-sched $(SCHED_BUILD)/queue_tb/port_queue_tb $(SCHED_BUILD)/unit_tb/scheduler_tb
	$(SCHED_BUILD)/queue_tb/port_queue_tb | tee $(SCHED_BUILD)/port_queue_tb.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SCHED_BUILD)/port_queue_tb.log
	$(SCHED_BUILD)/unit_tb/scheduler_tb | tee $(SCHED_BUILD)/scheduler_tb.log
	python3 tests/known_misses.py --log $(SCHED_BUILD)/scheduler_tb.log --misses tests/cases/sched_known_misses.txt

# Each checker must reject a bad input: a queue reference that orders one
# wire length by descending flow, a dispatch list out of order, four faults
# planted in copies of the queue that its assertions must report (a pop that
# never sees the list's last entry, a free-index fetch of the word being
# written, inserts back to back, an insert without a free index), the
# scheduler faults below, and deadlines, a drop pace and case conditions
# that scheduler_tb is told to look for wrongly.
QUEUE_FAULT_1 := s/^  assign pop_last     = pop && list_head == list_tail;/  assign pop_last     = pop \&\& list_head != list_head;/
QUEUE_FAULT_2 := s/^  assign fetch_issue = !free_valid && free_read_pointer != free_write_pointer;/  assign fetch_issue = !free_valid \&\& (free_read_pointer != free_write_pointer || pop);/
QUEUE_FAULT_3 := s/^  assign insert_ready  = running && inserting && !insert_second && /  assign insert_ready  = running \&\& inserting \&\& /
QUEUE_FAULT_4 := s/^  assign alloc_available = free_valid || !fresh\[8\];/  assign alloc_available = 1;/
QUEUE_EXPECT_1 := link read and written together
QUEUE_EXPECT_2 := free index read and written together
QUEUE_EXPECT_3 := bucket tail read and written together
QUEUE_EXPECT_4 := index [0-9]* handed out while in use

$(SCHED_BUILD)/queue_fault%/port_queue_tb: $(SCHED_WRAP) rtl/sched/port_queue.sv tb/unit/sched/port_queue_tb.sv mk/sched.mk
	@mkdir -p $(@D)
	sed '$(QUEUE_FAULT_$*)' rtl/sched/port_queue.sv > $(@D)/port_queue.sv
	! cmp -s rtl/sched/port_queue.sv $(@D)/port_queue.sv
	$(SCHED_VERILATOR) --top-module port_queue_tb -Mdir $(@D) -o port_queue_tb $(SCHED_WRAP) $(@D)/port_queue.sv tb/unit/sched/port_queue_tb.sv

# Scheduler faults: each file in tb/unit/sched/faults edits one line of a
# copy of the file it names, and every case it runs must fail with the check
# it names.
SCHED_FAULTS := $(basename $(notdir $(wildcard tb/unit/sched/faults/*.sed)))

$(SCHED_BUILD)/sched_fault_%/scheduler_tb: tb/unit/sched/faults/%.sed $(RTL_PKG) $(SCHED_WRAP) $(SCHED_RTL) tb/unit/sched/scheduler_tb.sv
	@mkdir -p $(@D)
	cp $(SCHED_RTL) $(@D)/
	sed -f $< $$(sed -n 's/^# file: //p' $<) > $(@D)/$$(basename $$(sed -n 's/^# file: //p' $<))
	! cmp -s $$(sed -n 's/^# file: //p' $<) $(@D)/$$(basename $$(sed -n 's/^# file: //p' $<))
	$(SCHED_VERILATOR) --top-module scheduler_tb -Mdir $(@D) -o scheduler_tb $(RTL_PKG) $(SCHED_WRAP) \
	  $(addprefix $(@D)/,$(notdir $(SCHED_RTL))) tb/unit/sched/scheduler_tb.sv

test-sched-bad: $(SCHED_BUILD)/queue_tb/port_queue_tb $(SCHED_BUILD)/unit_tb/scheduler_tb \
                $(foreach n,1 2 3 4,$(SCHED_BUILD)/queue_fault$(n)/port_queue_tb) \
                $(foreach f,$(SCHED_FAULTS),$(SCHED_BUILD)/sched_fault_$(f)/scheduler_tb)
	for n in 1 2 3 4; do \
	  ! $(SCHED_BUILD)/queue_fault$$n/port_queue_tb +verilator+error+limit+1000 > $(SCHED_BUILD)/queue_fault$$n.log 2>&1 || exit 1; \
	done
	grep -q 'port_queue: $(QUEUE_EXPECT_1)' $(SCHED_BUILD)/queue_fault1.log
	grep -q 'port_queue: $(QUEUE_EXPECT_2)' $(SCHED_BUILD)/queue_fault2.log
	grep -q 'port_queue: $(QUEUE_EXPECT_3)' $(SCHED_BUILD)/queue_fault3.log
	grep -q 'port_queue: $(QUEUE_EXPECT_4)' $(SCHED_BUILD)/queue_fault4.log
	! $(SCHED_BUILD)/queue_tb/port_queue_tb +bad_model > $(SCHED_BUILD)/port_queue_tb_bad.log 2>&1
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SCHED_BUILD)/port_queue_tb_bad.log
	grep -q 'FAIL .*every head in reference order' $(SCHED_BUILD)/port_queue_tb_bad.log
	! $(SCHED_BUILD)/unit_tb/scheduler_tb +bad_checker > $(SCHED_BUILD)/scheduler_tb_bad.log 2>&1
	grep -Eq '^[0-9]+ passed, 1 failed$$' $(SCHED_BUILD)/scheduler_tb_bad.log
	grep -q 'FAIL bad input: port 0 dispatches' $(SCHED_BUILD)/scheduler_tb_bad.log
	test -n "$(SCHED_FAULTS)"
	for fault in $(SCHED_FAULTS); do \
	  sed -n 's/^# run: //p' tb/unit/sched/faults/$$fault.sed | while read -r which expect; do \
	    log=$(SCHED_BUILD)/sched_fault_$$fault.$$which.log; \
	    ! $(SCHED_BUILD)/sched_fault_$$fault/scheduler_tb +only=$$which +verilator+error+limit+100000 > $$log 2>&1 || { echo "$$fault: $$which passed"; exit 1; }; \
	    grep -Eq "^FAIL .*$$expect" $$log || { echo "$$fault: $$which did not fail with: $$expect"; exit 1; }; \
	    echo "caught $$fault in $$which: $$(grep -Em1 "^FAIL .*$$expect" $$log)"; \
	  done || exit 1; \
	done
	! $(SCHED_BUILD)/unit_tb/scheduler_tb +only=stalephase +bad_deadline > $(SCHED_BUILD)/scheduler_tb_deadline.log 2>&1
	grep -q 'FAIL .*later frames of both ports by D + 25 us' $(SCHED_BUILD)/scheduler_tb_deadline.log
	! $(SCHED_BUILD)/unit_tb/scheduler_tb +only=linkdown +bad_deadline > $(SCHED_BUILD)/scheduler_tb_deadline_link.log 2>&1
	grep -q 'FAIL link down 0 *: port 1 frames by D + 25 us' $(SCHED_BUILD)/scheduler_tb_deadline_link.log
	! $(SCHED_BUILD)/unit_tb/scheduler_tb +only=linkdown +bad_drop_pace > $(SCHED_BUILD)/scheduler_tb_pace.log 2>&1
	grep -q 'FAIL .*the drops follow one another every four cycles' $(SCHED_BUILD)/scheduler_tb_pace.log
	for case in stalephase oldheads doublejump; do \
	  ! $(SCHED_BUILD)/unit_tb/scheduler_tb +only=$$case +bad_coverage > $(SCHED_BUILD)/scheduler_tb_coverage_$$case.log 2>&1 || exit 1; \
	done
	grep -q 'FAIL .*stale drops on port 0 in the phase' $(SCHED_BUILD)/scheduler_tb_coverage_stalephase.log
	grep -q 'FAIL .*whose choice a newer tick.s sum would turn' $(SCHED_BUILD)/scheduler_tb_coverage_oldheads.log
	grep -q 'FAIL .*started inside the second count.s look-ahead' $(SCHED_BUILD)/scheduler_tb_coverage_doublejump.log

# OUT-OF-CONTEXT TIMING
# Run by the flow's ooc-% rule with the ECP5 memory bodies on seeds 1 to 3:
# make ooc-sched, and one unit each with ooc-queue, ooc-sched_calendar,
# ooc-sched_dispatcher, ooc-sched_sequence and ooc-sched_lookahead. The flow
# table holds only memories and has no register path of its own.
SCHED_OOC_SRC := $(RTL_PKG) rtl/wrap/ecp5/ram_sdp_512x36.sv rtl/wrap/ecp5/ram_tdp_2kx9.sv $(SCHED_RTL)

OOC_TOP_queue               := port_queue
OOC_SRC_queue               := rtl/wrap/ecp5/ram_sdp_512x36.sv rtl/wrap/ecp5/ram_tdp_2kx9.sv rtl/sched/port_queue.sv
OOC_FREQ_queue              := 67
OOC_TOP_sched               := scheduler
OOC_SRC_sched               := $(SCHED_OOC_SRC)
OOC_FREQ_sched              := 67
OOC_TOP_sched_calendar      := calendar
OOC_SRC_sched_calendar      := $(SCHED_OOC_SRC)
OOC_FREQ_sched_calendar     := 67
OOC_TOP_sched_dispatcher    := dispatcher
OOC_SRC_sched_dispatcher    := $(SCHED_OOC_SRC)
OOC_FREQ_sched_dispatcher   := 67
OOC_TOP_sched_sequence      := sequence_state
OOC_SRC_sched_sequence      := $(SCHED_OOC_SRC)
OOC_FREQ_sched_sequence     := 67
OOC_TOP_sched_lookahead     := lookahead
OOC_SRC_sched_lookahead     := $(SCHED_OOC_SRC)
OOC_FREQ_sched_lookahead    := 67
