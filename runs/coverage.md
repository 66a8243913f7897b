# Line coverage of the RTL

`make coverage` (`mk/coverage.mk`) built the top-level testbench with
Verilator 5.046 and `--coverage-line`, ran the 26 short cases four at a
time, built and ran the unit testbenches the same way, and merged the data
with `tb/coverage_report.py`. Two runs were made on the same `rtl/`, which
was that of e45c63d with uncommitted changes to `rtl/common/aoip_pkg.sv`,
`rtl/engine/`, `rtl/sched/`, `rtl/switch/egress_gate.sv` and
`rtl/top/aoip_core.sv` (764 lines added, 442 removed):

| Run | Commit | Cases passed | Top level | Merged with 58 unit runs |
|---|---|---|---|---|
| 1 | 9f57955 | 24 of 26 (`host_aged`, `overload` failed) | 93.5 % | 97.2 % |
| 2 | e51afa1 | 25 of 26 (`overload` failed) | 93.5 %, 3849 of 4116 lines | 97.2 %, 3999 of 4116 lines |
| 3, top level only | 07623ea, `rtl/` of 37ef1a1 and 3 lines uncommitted | 26 of 26 | 93.5 %, 3851 of 4117 lines | not run |

The bar of 90 % is met. The tables of `doc/coverage.rst` come from run 2
with the unit data of run 1. One case alone (`stated`) gives 76.9 %. The
testbench changed between the runs (`tb/top/host_cases.svh`), and
`host_aged` passed in run 2 and added one line.

| Step (4 jobs, machine load 13 to 19) | Time |
|---|---|
| top-level build with coverage | 4.5 min |
| 26 short cases, runs 1, 2 and 3 | 15.5, 19 and 18 min |
| unit testbench builds | 20 min, of which `scheduler_tb` alone 18 min |
| 61 unit runs | 1 min |

A whole `make coverage` from an empty build folder therefore takes about
45 minutes with four jobs. It was not timed in one piece, because the RTL
changed during run 2 and its unit half was stopped before it rebuilt.

## What failed or went unchecked

- `overload` failed in both runs (`overload: IRQ_STATUS 0000000d has bits
  00000008 set`) and `host_aged` in run 1 (`port 0 host queue: the gate
  counts 0 aged and 0 discarded, 1 queued frames not seen`). A case ends
  in `$fatal` when it fails, and Verilator then writes no data, so their
  lines are missing from the figure.
- `scheduler_tb` failed 8 of 404 checks (boundary commit, stale drops,
  jumps and link down) and wrote no data.
- `tb_host` and `tb_timebase` pass but end through `exit()`, which skips
  the data file, so they add nothing to the merged figure.
- The Icarus testbenches and the long cases were not run for coverage.

## Checks of the report seen failing

| Bad input | Result |
|---|---|
| `--bar 99` | exit 1, `bar of 99 % not met` |
| a data file that does not exist | exit 2, `cannot read ...` |
| a data file with a broken line | exit 2, `broken.dat:6: unparsed line` |
| a source cut to 100 lines | exit 2, `rtl/sched/calendar.sv:1000: point beyond the end of the source, data and source differ` |

## Cause and fix in the script

The first version keyed each point by its page, which Verilator names
after the module's parameter set (`cdc_fifo__W18_D10`). A line of a
module built with several parameter sets then counted as uncovered when
one set never reached it. Keying by the page type alone sums the sets and
raised the top-level figure of run 1 from 92.9 % to 93.5 % (`cdc_fifo`,
`frame_queue` and `switch_ingress`).
