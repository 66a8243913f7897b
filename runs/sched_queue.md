# Scheduler with bucket-sorted port queues, out-of-context timing

The two pipelined port heaps were two thirds of the scheduler (13,766 of
21,022 LUT4 at 82a7e48, `runs/sched_ram.md`) and the main reason the
complete chip filled 70,095 of 83,640 LUT4 sites and did not route. Every
insert of one scan carries the same due tick and comes in flow order, so
each port now keeps one bucket per wire length for the tick being inserted
and chains the buckets, shortest first, onto a ready list when the inserts
end (specification, Port queue structure). The dispatched order is the
heap's.

Every figure comes from `make ooc-queue` and `make ooc-sched`, which run
`flow/synth.sh`, then `flow/ooc.sh` at 67 MHz on seeds 1 to 3 with the
static placer and `flow/report.py --mode ooc`. Yosys 0.69, nextpnr-ecp5
0.11.1. LUT4 is nextpnr's count of LUT sites, carry halves included.

| Unit | Commit | LUT4 | FF | EBR | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| port_heap (one) | 82a7e48 | 6,883 | 3,292 | 24 | 84.41, 80.72, 77.60 |
| port_queue (one) | ef52864 | 704 | 285 | 7 | 73.81, 72.19, 75.48 |
| port_queue (one) | 5f2119b | 709 | 286 | 7 | 104.79, 99.60, 95.27 |
| scheduler | 82a7e48 | 21,022 | 10,271 | 73 | 68.99, 68.71, 69.11 |
| scheduler | ef52864 | 8,718 | 4,152 | 39 | 67.91, 68.35, 67.09 |
| scheduler | 5f2119b | 8,804 | 4,154 | 39 | 73.18, 70.88, 74.34 |

No hold violation on any run. At ef52864 the queue was the scheduler's
critical path on seeds 1 and 3, with 0.2 and 0.02 ns to spare: the 64-way
lowest-bit encoder of the bucket map's summary had been synthesized as a
chain of about 21 LUTs into the map's read address. 5f2119b builds both
encoders from groups of eight, and the scheduler's slowest path now runs
in the calendar's re-derivation after a jump:

```
Info:   clk-to-q  0.40  0.40 Source wheel.index_5_TRELLIS_FF_Q.Q
Info: Max frequency for clock 'clk': 70.88 MHz (PASS at 67.00 MHz)
```

The scheduler is now 8,804 LUT4 against 21,022, and 39 EBR against 73.
The plan's estimate for flow tables, calendar and heap is about 7,000 LUTs
and 28 RAMs; the rest of the 8,804 is the dispatcher, the sequence state
and the look-ahead, which the plan did not list.

## Tests

On 0785275: `make test-sched` (lint, `port_queue_tb` 132 passed,
`scheduler_tb` 143 passed, unchanged from the heap) and `make
test-sched-bad`. `port_queue_tb` was written from the specification
before its writer read the RTL and failed 16 checks on ef52864 (reset
readiness, two settling faults, a hold-up after an empty batch and one
contract mismatch), all fixed or settled in 5f2119b and 0785275. The 22
top-level short cases passed on ef52864.

The dispatcher alone, with the two rules added after the change (a head
whose sum is loading holds both ports, 5f2119b; the other port first after
a stale drop, 107ae43), runs at 81.51, 80.48 and 81.93 MHz at 67 MHz
(`make ooc-sched_dispatcher` on e37b3eb), against 84.94, 84.82 and 82.65
at 82a7e48. The scheduler as a whole on 4d36bb4: 67.99, 72.50 and 67.54
MHz, 8,749 LUT4, its slowest path in the calendar's insert queue write.
Not run: the calendar, sequence state and look-ahead alone after the
change.
