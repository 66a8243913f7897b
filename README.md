# maunder-aoip

Transmit side and two-port gigabit switch of an audio network endpoint
chip, prototyped on a Lattice LFE5U-85F-8BG554. Thirty-two TDM8 lanes fill
256 channels, up to 256 RTP flows gather up to eight channels each, and
every frame leaves one of two RGMII gigabit ports within 25 µs of the end
of its last sample, beneath transit traffic that the switch forwards
between the ports. The host reaches registers, management frames, PTP
timestamps, MDIO and an egress trace in HyperRAM over SPI. The core runs at
50 MHz behind speed bridges. The RTL is chip RTL in SystemVerilog:
memories, clock gates, audio clock dividers, PLLs and I/O cells are reached
only through wrappers, each with an ECP5 body for this build.

The design is specified in `doc/specification.rst`, with the pin and bank
plan in `doc/pins.rst` and the clock and reset plan in `doc/clocks.rst`;
the host's view is in `doc/interface.rst`, the tests in
`doc/verification.rst` with line coverage in `doc/coverage.rst`, and the
reviews of the plan and of its later changes in `doc/design_review.rst`.

## Status

Release 1.1 is the RTL of 80ecbe0: per-flow VLAN tags and priority, and
the mends of the egress gate's class order and of the receive counts of an
overflowed frame. Its figures come from `make results` on a clean clone of
80ecbe0 (`runs/release_80ecbe0.md`). The commits after it change no RTL:
the committed seed is 3 from 5fe7204, and testbench, coverage and document
commits mended the failures of that run, each of which was run again as
the table says. Release 1.0 was c23d34a (`runs/release_c23d34a.md`).

| Target | Status | Figure | Commit, record |
|---|---|---|---|
| Stated load, 256 flows, both ports, every frame byte for byte, none late or lost | met over 211.6 ms | 47,935 frames a port, smallest margin to `D + 25 µs` 3.710 µs | 80ecbe0, `runs/release_80ecbe0.md` |
| Same with every flow's channels in one bank; with the TDM frame at the 8-cycle slip limit | met over 211.6 ms | 3.710 µs; 3.530 µs | 80ecbe0 |
| 200 ms of the stated load under line-rate full-size transit with PTP and host traffic and a 50 ms trace | met | 48,721 audio frames a port byte for byte, none late or lost, smallest margin 1.134 µs; 2,506 and 2,528 transit frames forwarded, every other good frame dropped and counted; 12,719 trace records equal to the pins, wire start within ±2 ns; 335 transmit and 462 receive timestamps within 4 ns | 80ecbe0 |
| The same with every flow of port 0 tagged and port 1 mixed, full-size transit in both classes (`vlan_full`) | met | 48,780 audio frames a port, none late or lost, smallest margins 1.222 and 1.394 µs; 12,640 trace records equal to the pins; tagged and untagged timestamps within 4 ns | 80ecbe0 |
| Full-size transit frames beneath the stated load (`full_size_transit`) | met (short and long forms) | 492 full-size frames a port in 1,920 ticks, 0.2562 a tick (the specification's arithmetic gives 0.250 to 0.269), smallest margin 1.134 µs | 80ecbe0 |
| Egress order: PTP, host, high-class and low-class transit in strict order under a backlog, also right after a frame or a drop | met | `gate_order` at the pins: PTP x3 host x3, then PTP x5 host x5 high x5 low x5 on both ports; `tb_gate_classes` `backlog` and `after_drop`; the pre-mend gate fails all three | 6eb797b, 80ecbe0, `doc/verification.rst` |
| An overflowed frame counts once | met | `rx_runts` at the pins: 40 runts and 81 overflows for 121 frames (the pre-mend RTL: 150); `tb_rx_losses` sums exactly 122 in two reader patterns; the switch ingress counts it only in `RX_CUT` | 6eb797b, 80ecbe0 |
| Two classes, membership, tag re-commit, tagged PTP (short forms) | met | 10 of 10 high-class frames within the derived head wait; drop counters equal to the model's rule; VID 4095 refused | 80ecbe0 |
| Link loss with 128 entries queued (`link_down_worst`) | met | all 128 dropped at dispatch, the other port's smallest margin 3.710 µs | 80ecbe0 |
| Clock stop and return, link loss, a reset of each domain alone, re-commit, SPI traffic, trims, with late synchronizer resolution | met | `sim-long` 28 of 28 on a clean clone of 5fe7204 (RTL of 80ecbe0); at 80ecbe0 `overload`, `membership` and `link_loss` had failed on testbench faults, mended in 8ade46b, 25b13c2 and 577c49e; 14 of 14 metastable cases | 5fe7204, `runs/release_80ecbe0.md` |
| Every check seen failing on a bad input | met but for the checks listed in Known issues | `sim-bad` 40 of 40; `check-crossings-bad` every bad input; every unit bad target and planted RTL fault caught | 80ecbe0 |
| Units out of context, a third above their clock | met on every seed | scheduler 74.79, switch 80.32, gate 85.32, trace capture 83.38, host frames 115.73, store 115.71, packet engine 115.47 MHz worst at 67; receive path 211.10, receive MAC 212.18 MHz at 167; HyperRAM controller 182.65 MHz at 133 | 80ecbe0 |
| Complete chip routed, real LPF, every clock met, hold too, committed seed and one other | met on seeds 3 (committed) and 2; seeds 1 and 4 miss `clk_tx` | seed 3: `clk_core` 62.74, `clk_tx` 133.26, `clk_rx0` 182.55, `clk_rx1` 166.06, `clk_audio` 171.06, `clk_hram` 114.05, `clk_hram90` 264.97 MHz; seed 2: `clk_core` 59.76, `clk_tx` 133.83 MHz; seeds 1 and 4: `clk_tx` 117.74 and 119.03 MHz; no hold violation; router1 4,471 to 6,339 s a seed; 66,975 of 83,640 LUT4 sites, 148 of 208 EBR; the bitstream packs | 80ecbe0, 5fe7204, `runs/release_80ecbe0.md` |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds | every bound met, no unlisted crossing, PLL phases 90° on `clk_tx90` and `clk_hram90`; SPI 4.50 ns of 7 (I/O registers); least settling time 6.37 ns | 80ecbe0, `doc/specification.rst` Crossing bounds |
| I/O timing budgets | written, RGMII receive not met on paper | RGMII RX setup -0.03 ns, hold -0.77 ns with 39 taps and assumed RXC insertion; RGMII TX 0.47 ns, SPI 9.63 ns (MOSI setup), MDIO 44.55 ns, HyperRAM 0.80 ns, TDM 10.74 ns | 80ecbe0 seed 3, `doc/specification.rst` I/O timing |
| Netlist smoke test | met | `host_frames` on the synthesized netlist of 80ecbe0, 1,930 frames a port, margins 1.114 and 1.130 µs, the same figures as the RTL run | 80ecbe0 |
| Four-state run | met after a testbench mend | failed at 80ecbe0 (the testbench left `FLOW_VLAN` unwritten); 111 passed, 0 failed on a clean clone of 5fe7204, and all five bad cases detected | 5fe7204 |
| Line coverage, 90% from the top-level cases | met | 94.6 % of 4,330 lines from the 35 short cases, 98.6 % merged with the unit testbenches | 0b790a3 (RTL of 80ecbe0), `doc/coverage.rst` |
| CI (`.ci/run` on a clean clone, empty environment) | met | 19 of 19 stages, `sim-short` 35 of 35, in about 12.5 minutes at 8a2814e, beside a `sim-long` run | 8a2814e |

## Building and testing

The tools come with the machine image: Verilator 5.046, Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, Icarus Verilog 13, g++ and Python 3.
`build/` may be a link to a folder elsewhere (we keep it under
`/var/cache`), because stages are keyed by the content of their inputs.

| Command | What it does | Time |
|---|---|---|
| `make test` | the CI test command: lint, model unit tests, every unit testbench, the short top-level cases, the planted faults, the flow checks, synthesis of the whole design and a pack on the real device and pins; ends with `stages: N passed, N failed` and one line per planted fault | see Status |
| `make lint` | Verilator `-Wall` on the whole design and `read_slang` elaboration with the ECP5 bodies | 20 s |
| `make model-test` | C++ model and scoreboard unit tests, known-answer frames | 20 s |
| `make test-<unit>` | unit testbench: `time`, `host`, `audio`, `store`, `sched`, `engine`, `mac`, `rx`, `switch`, `gate`, `hram`, `wrap` (the ECP5 RAM bodies against the generic ones) | 10 s to 2 min |
| `make test-<unit>-bad` | the same testbench with planted faults, each of which must fail it | 20 s to 1 min |
| `make test-metastable` | the crossing unit tests with late synchronizer resolution | 2 min |
| `make test-faults`, `make test-faults-bad` | the planted-fault check of CI, and its own failure cases | 5 min, 15 s |
| `make sim-short` | the top-level cases in their CI form | 6 min |
| `make sim-bad`, `make sim-metastable` | the top-level checks on bad inputs, and the reset and clock-stop cases with late synchronizer resolution | 15 min, 10 min |
| `make sim-long` | the top-level cases with long traffic | 1 h |
| `make synth`, `make pack`, `make pnr`, `make pnr-seeds`, `make bitstream` | synthesis, pack-only, place and route on the committed seed, and on four seeds; `ecppack` of the committed seed once its report passes | 10 min to 2.5 h |
| `make ooc-<unit>` | one unit placed and routed out of context on three seeds | 5 to 40 min |
| `make check-crossings`, `make check-crossings-bad` | the crossing list against a routed design (`CROSSINGS_ROUTE`), and its bad inputs | 2 min |
| `make coverage` | line coverage of the RTL from the top-level cases and the unit testbenches | 45 min |
| `make netlist-smoke` | the `host_frames` case on the synthesized netlist | 95 min |
| `make four-state`, `make four-state-bad` | the top level in Icarus with unknown values, and its bad input | 5 to 10 min |
| `python3 doc/windows.py --check` | the window arithmetic against the specification's generated tables | 3 to 18 min |
| `make results` | rebuilds every committed result from the sources: long cases, four-seed place and route, out-of-context timing | about 4 h |

`.ci/run` checks for the tools and runs `make test`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL by unit (`audio`, `store`, `sched`, `engine`, `mac`, `switch`, `host`, `hram`, `time`, `top`, `common`), `rtl/wrap/generic` and `rtl/wrap/ecp5` the two bodies of each wrapper |
| `model/` | C++ reference model and the scoreboard the top-level testbench calls |
| `tb/top/`, `tb/unit/` | top-level testbench and its board models (PHYs, codecs, jitter cleaner, SPI host, HyperRAM), unit testbenches |
| `tests/cases/` | inputs written here: top-level case arguments, known-answer frames, the planted-fault table, bad inputs for the flow checks |
| `tests/faults/` | the script that draws and plants faults |
| `flow/`, `constraints/` | synthesis, place and route and report scripts, the LPF and its generator |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Known issues

Each entry says what is missing, unmet or weak, and why. Figures name the
commit or record they come from.

Unmet or open:

- `clk_tx` on seeds 1 and 4 of release 1.1 (80ecbe0): 117.74 and
  119.03 MHz against 125, on port 1's transmit bridge. The path runs from
  the bridge FIFO's read gray pointer through `rd_valid`, the distributed
  RAM word, the MAC's `in_ready` and `read_accept` into the read counter's
  clock enable: 12 LUT levels, 2.19 ns of logic and 6.2 to 6.3 ns of
  routing. It met 131.61 to 134.19 MHz on every seed of release 1.0 and
  181.62 MHz out of context. Seeds 2 and 3 meet, so the bar (the committed
  seed and one other) holds with seed 3 committed (5fe7204), but half of
  the seeds miss. The fix at the cause, a registered read stage in the
  transmit bridge or a region that keeps each port's transmit side near
  its pins, needs a new route of all four seeds and was not made.
- Router time: router1 took 4,471 to 6,339 s a seed for release 1.1, at
  80 % of the LUT4 sites, and 6,303 to 7,685 s a seed at c23d34a, after
  the store's response path was regrouped (47b5611); at 21bec75 no seed had
  finished after 9,400 s. The router fights longest in the bottom-right of
  the die, where the four engines now carry the most congested nets
  (router2 map, `runs/release_c23d34a.md`). router2 does not converge on
  this design (its overuse levels off near 11,000 wires), with or without
  `--router2-alt-weights`. A placed netlist keeps the placing run's router
  setting, which overrides `--router` on a later run. `--placer-heap-beta
  0.75` left df45b07's placement unchanged. No region floorplan is used.
- The step logs of the release's `make results` run were replaced by a dry
  run made beside it before it ended; its figures are read from the
  build folders and its statuses from a reading made just before
  (`runs/release_c23d34a.md`). A dry run no longer writes them (219f958).
- The store's group registers are not placed beside their block RAMs by
  any constraint (out of context they sit 16 tiles from their blocks on
  average).
- SPI: the first stages of SCLK and MOSI and the MISO flop are the pins' I/O
  registers, so the SPI crossing bound is fixed at 4.50 ns of 7 ns by the
  Trellis database. Since a9cda10 MOSI's input register runs on the falling
  core edge, which puts its sampling instant within 10 ns of the SCLK rise
  and leaves 10 ns of the 20 ns setup and hold for the pads and the
  aperture; `make test-host-metastable` passes its 21 ns setup and hold
  reads (302 passed). nextpnr times that register on the rising edge, so
  the half-period path to its fabric stage is bounded by
  `flow/check_crossings.py`, not by nextpnr. The 50 % duty cycle of
  `clk_core` behind the half period is assumed. The first stage has half a
  period to settle, which matters only when the host breaks SPI timing.
- The generic `ddr_out` body is read by Yosys as a latch (synthesis uses
  the ECP5 body). The gate-level ODDRX1F model of the netlist smoke test
  now has the same one-register structure (df45b07).
- On paper the RGMII receive budget is not met. `rgmii_rx` delays RXD and
  RX_CTL by 39 taps in their input cells (80ea6f0). With an assumed 25 ps
  a tap and an assumed RXC insertion of 1.0 to 3.0 ns (nextpnr does not
  model it), 80ecbe0 seed 3's data paths give setup -0.03 ns and hold
  -0.77 ns (c23d34a without the delay: 0.94 and -1.75 ns); both would hold
  for an insertion of 1.03 to 2.23 ns. The insertion range alone is wider than the window
  the PHY leaves (1.20 ns), so no fixed delay closes the budget on these
  assumptions. The ECP5 data sheet's rows for generic DDR X1 centred
  inputs on a PCLK pin and its delay step were not found by the
  documentation search (only the High-Speed I/O Interface technical note,
  which refers to them), so `io-budget` still fails. The
  RGMII transmit and HyperRAM margins rest on an assumed 0.3 ns clock-tree
  skew. nextpnr gives no pad-to-IDDR path for the inout DQ pins. The SPI
  7 ns check and the frame-sync margin are printed but not counted by
  `flow/io_budget.py`.
- HyperRAM figures: only the 166 MHz clock limit, tACC (36 ns) and the CS#
  access time were read from the datasheet (Performance Summary); the
  latency code table, tCSM, tRWR, tCSS, tRP, tVCS and tCKD remain assumed;
  the documentation search found only the data sheet's first section.
  tRP and tVCS are used at exactly their assumed values.
  Latency 6 and five recovery cycles (e45c63d) leave margin on the
  assumed figures. Only the `edges` case puts transactions back to back,
  so only it can catch a return to four recovery cycles, and the CR0
  write's recovery is not visible at the pins.
- Crossing check (`flow/check_crossings.py`): not checked are asynchronous
  reset chains end to end (each hop only), clock insertion delay (the
  `clk_hram` to `clk_hram90` global skew), MTBF (least settling time
  6.37 ns on 80ecbe0 seed 3) and the PLL lock synchronizers' delay.
  `tx_stamp_up` now comes from a tx flop behind `wr_up` (80ea6f0), whose
  LUT could pulse when two of its flops moved apart. A probe found a second
  cause, not fixed: `cdc_fifo`'s reset handshake can take a stale echo of
  its own alive flag after a reset of one side shorter than about two edges
  of each clock, so the side comes up for two or three cycles, drops and
  comes up again (8 to 17 one-cycle pulses of `tx_stamp_up` in 20,000
  resets of 1 to 7 edges; none with resets of 6 edges or more). The chip's
  resets are far longer, but the specification's "however short" does not
  hold for `cdc_fifo`. The 4 ns bound between the tx bridge's pointer and mark count was
  derived for the ef52864 structure. A reloaded routed design times carry
  chains slower than the routing run. On the static placer's routes of
  ec66e59 SPI SCLK took 8.35 and 9.24 ns against 7 ns.
- The transmit side out of context (`tx_side`, bridge and MAC joined) is
  placed by HeAP as the complete chip is and meets 167 MHz on `clk_tx`
  (181.62 MHz worst seed); the static placer gave 160.88 to 173.34 MHz on
  the same netlist (`runs/tx_side_ooc.md`). The path, from the read gray
  pointer through `rd_valid`, the MAC's `in_ready` and `read_accept`, is
  unchanged.
- Line coverage: see Status; uncovered lines are listed in
  `doc/coverage.rst`.
- The earliest slot hand-over opens a window after a 3 + 3 batch and
  raises the full-size rate to 0.269 a tick; the specification's tables
  give both ends. The engine's first word comes 3 to 4 cycles later than
  `doc/windows.py` assumes (N + 15 against N + 11 after hand-over, C + 13
  against C + 10 for a gathered frame), inside the 298-cycle slack but not
  modelled. A frame start reaches the look-ahead three cycles after the
  egress reports it, where the specification says two.
- The dispatcher's reservation checks (buffer not busy, engine under two
  jobs, port under its quota and under `PORT_JOBS`) were seen firing only
  on faults planted by hand; no make target plants them. `test-engine-bad`
  (outside CI) catches every planted fault but misses one expected line
  for fault 7 and for `+tight_bound`, because the testbench folds digits in
  repeated messages. The egress token queue's depth is a literal 8, not
  tied to `PORT_QUOTA`, and `packet_engine` serves exactly two contexts.
  A dispatch after a `frame_ready` or a release can start one cycle later
  since the pool choice is registered; the specification gives no
  dispatcher latency.
- `jump_transit`: a time set moves the reference edge one or two core
  cycles before its re-align request, so the front end now holds a slip for
  eight audio cycles and drops it when the request follows (df45b07). The
  long form passes with `SLIP_COUNT` 0 after all six jumps. At the stated
  load `gate_hold` always fell before the gate's own two-pulse hold ended,
  so the top-level cases cannot tell a gate that honours it from one that
  ignores it (`tb_egress_gate`'s jump cases do). In `tb_audio` the 0- and
  2-cycle request lags are made by moving the stand-in timebase's tick, and
  the 0-cycle cases cannot tell a front end with the hold from one without.
- At the review row 14 load no full-size frame can ever fit (a line-time
  limit: a full-size frame and one 880-cycle batch take more than 25 µs
  after the batch's start), so a full-size host or transit head there is
  dropped as `UNFIT` after its head limit (25,000 cycles) and counted.
- PTP frames at the stated load wait behind the windows; at the row 14
  load the specification's worst wait is 2,269 cycles (45 µs).
- The scheduler is above the plan's estimate of about 7,000 LUTs for flow
  tables, calendar and heap; the dispatcher, sequence state and look-ahead
  are outside that estimate. Block RAM is 138 blocks by the specification's
  count (the plan's total estimate is 130), with the 16 frame buffers.
- Receive path: a frame whose first word has been in the bridge for less
  than 60 ns at an rx reset can go uncounted (at most one a reset); frames
  already lost to a full bridge but not yet reported in a status word are
  lost uncounted at an rx reset; a drop counted in the last few core
  cycles before an rx or core reset can go with it; frames in the bridge
  at a core reset are not counted because the counters restart. Short
  frames arriving every two or three cycles can still be lost (counted).
  The counters are checked against bounds, not exact counts, inside the
  near-reset windows. No top-level case reads `RX_RESET_DROPS` or
  `RX_DOWN_DROPS`. Only 1000 Mb/s is received.
- The learning table picks its set by an XOR fold, so chosen addresses can
  fill one set. Its ageing sweep has the lowest priority and was not
  measured under sustained traffic. The ingress waits at most 32 cycles for
  `port_time` to answer a host-bound frame and discards a late answer by
  counting the requests still owed; owed requests that see no traffic for
  256 cycles are given up, and an answer later than that would be taken
  for the next frame (not tested; `port_time` answers in 2 cycles). The
  time-out and the down-port rule (no commit to a down port's transit
  queues, `TRANSIT_DOWN_DROPS`) are tested in `tb_switch_vlan` only, with
  no top-level case.
- The static placer stalls on out-of-context netlists that hold both block
  and distributed RAM (`switch_core`, `frame_queue`, `host_frames`).
- The scoreboard's expectations come from the model's own calendar, so the
  schedule is checked against a second reading of the same rules. Only the
  known-answer frames are independent of the model.
- The RGMII timing assumes the PHY's internal TXC delay is off and that the
  PHY delays RXC.
- Checks shown failing by hand only: the design-probes-absent guard, the
  bad-input-never-applied guard, `tb_hyperram_model`'s 20 checks, the
  HyperRAM `cs_high` check on a four-cycle controller, the full-size
  cases' probes-absent check (on an RTL build with `AOIP_NETLIST`). In the
  four-state run the `wait_register` checks, the `HOST_RX_FRAME`, receive
  window and `IRQ_STATUS` compares and the PHY decoder's length, SFD and
  kind messages have never failed, and of the HyperRAM model's checks only
  `trp` and `tvcs` were seen failing there. The port queue's
  drain-bucket fault fires only on stimulus seeds 4 and 8. The jitter
  cleaner model has no checks. `error_cut` and `error_resume` in
  `model/scoreboard.h` are unused names. `test-engine-bad` (20 minutes of
  builds), `test-rx-wrap` (counter wrap, 4 minutes) and `test-audio-bad`
  are outside CI; `make results` runs them.
- `tb_egress_gate`: the specification leaves open whether a head seen while
  the port was down is started if the port returns before its drop (the
  RTL drops it) and whether a cut frame's overhead counts in the line
  estimate; audio margins are checked with whole batches, not engines;
  only the 1,518 and 1,522-byte rows of the rate table are checked; counter
  wrap and limit bits above 23 are not tested. The `link` case is fragile
  across seeds (it failed at ddf93b8 on seeds 1 and 6); CI runs one seed.
- `tb_audio`: the push after a source reset reaches the first source edge
  only when the release falls in the high half of `clk_side`.
- Yosys 0.69 installs DP16KD and PDPW16KD only as black boxes, so the ECP5
  RAM bodies are compared with the generic ones against a behavioural
  model written here; `test-wrap` checks its ports and defaults against the
  installed cells, but its behaviour (same-address reads, write modes, the
  order of the 36-bit halves) against no independent model. Output
  registers are refused, not modelled.
- VLAN change, size: release 1.1 packs 66,975 of 83,640 LUT4 sites and
  148 of 208 EBR (80ecbe0; 66,917 before the egress gate and receive count
  mends), against 62,608 and 138 at c23d34a. The plan estimated about 1,500 LUTs and 11 EBR; the EBR count
  matches (8 high-class queue blocks, the membership table and one shadow
  block) and the LUT growth is about three times the estimate (out of
  context: switch +2,684, each gate +693, each engine +223, scheduler
  +168). Nothing was cut to meet it. At 80 % of the LUT sites router1
  took less time than at release 1.0, but two seeds miss `clk_tx` (above).
- VLAN change, tests: these checks have no planted fault and were never
  seen failing: `tb_switch_vlan` `ptp`, `filter_off`, `data`, `meta`,
  `reg_timing`, `member_reg`, `query`, `member_counters`, `timeout_sim`;
  `tb_gate_classes` `unfit`, `discard`, `aged`, `out_frame`,
  `status_class`. The top-level `membership` case changes registers with
  transit paused, so a host write meeting a frame is tested in
  `tb_switch_vlan` only. At the top level only entry 0 of the look-ahead
  is checked to return to zero. The model's switch rule has no down-port
  or time-out term. The membership table's 2048-cycle clear after a core
  reset has no status bit, and writes during it are dropped silently; a
  `PORT_VLAN` write between a frame's lookup and its decision can give it
  the old PVID with the new filtering enable (`doc/interface.rst`).
- Review of the VLAN specification, not fixed (rows 68 to 73 and 76 of
  `doc/design_review.rst`, each with its proposed fix): the six-tick rule
  leaves the high class 0.120 to 0.130 full-size frames a tick under
  line-rate short low-class frames (0.167 to 0.222 without them); a head
  that can never fit (row 14 load) stops every later class for about
  375 µs until its head limit, and for good with the head and age limits
  at 0; PTP and link-local frames obey membership; filtering is keyed to
  the ingress port only, so frames can leave a filtering port outside its
  VLANs; the membership clear after a core reset is silent; the queue-wait
  bound counts five frames where six of 1,358 bytes or more fit; one lost
  `port_time` answer makes later host copies time out until 256 quiet
  cycles pass.
- The scoreboard lets two flows of a port skip one sequence number at each
  tx reset (0e8ed19), because a frame whose first word is in the flushed
  transmit bridge has used its number; the skip is not tied to the flow
  that lost it. A skip left unused stays available to a later frame of
  the port.
- Strict class order at the egress gate (80ecbe0): after every queued
  frame and every head drop the gate takes one or two cycles before its
  next decision, because the head sample of that queue is void until the
  queue shows its next head. A head that met the start rule once, while an
  earlier class started in its place, is never dropped as unfit and waits
  for its age limit when no window holds it again: in `tb_egress_gate`
  `stated_mixed` a full-size low-class head waited more than 30,000 cycles
  (the case now feeds transit alone after 90,000 cycles to read
  `GATE_STATUS` during a transit frame). `gate_order` checks the order at
  the pins with the age and head limits off, so the hold after a drop is
  checked only in `tb_gate_classes` `after_drop`.
- `rx_runts` sends one burst pattern (the case's random draws do not depend
  on the simulator seed), in which the good frame is itself overflowed, so
  `RX_GOOD` = 1 is reached only by its spaced bad input. The switch's
  `RX_CUT` is checked against a bound (at most `RX_OVERFLOW`), because
  frames lost whole never reach the switch.
- Link changes in the top-level cases: the testbench reports a link return
  with a 24 µs settle, because `rgmii_rx` reads the in-band status only
  between frames and the PHY model may be sending a frame of up to 1,600
  bytes (577c49e). The 2 µs settle at a link loss rests on the same
  assumption in reverse, and `link_loss` passes only because its loss is
  placed about 20 µs before the next scan (not tested otherwise). Before
  fc0091d every top-level case failed on any simulator seed but 1 (the
  HyperRAM model's first CK edge); CI and `make results` run seed 1 only.
- Release 1.0 items still open: no top-level case reads `RX_RESET_DROPS` or
  `RX_DOWN_DROPS`; the concurrent-request outcomes of `doc/interface.rst`
  (see Interface below) are not each given a test; the RGMII receive
  budget and the HyperRAM figures (above).
- Review row 65 (the two classes) was reproduced only in part by
  `doc/windows.py`: the gate takes no decision while entry 0 is non-zero,
  so short low-class frames push the batches by 30 to 90 cycles rather
  than 138, and without the six-tick rule high-class full-size frames
  still pass at 0.074 to 0.167 a tick with a worst head wait of 15,009
  cycles; with the rule the model's worst is 9,144 cycles and the derived
  bound 12,378 cycles.
- Interface: the concurrent-request outcomes in `doc/interface.rst` were
  read from the RTL and, but for the membership write during a frame
  (`tb_switch_vlan` `member_write`) and the tag commit while a flow is in
  the calendar (`scheduler_tb` case `tags`, top-level `vlan_recommit`),
  none is simulated. A read of the trace window
  during a fetch reads a block RAM word being written, which is undefined
  on the ECP5 (the document forbids it).
- The planted-fault check: flow lines in the place and route recipes are
  run by no CI stage, and a change under 0.05 MHz in the flow's clock
  targets would not be seen in the pack report.
- The simulated metastability model takes any change in the last 10 % of
  a period as possibly late, which is wider than a real flop.
- Top-level weaknesses: packets in the settle windows around a port change
  (2 to 60 µs) may be missing without an error, one sequence skip is
  allowed after a frame cut before byte 46, and `FRAMES_SENT` gets three
  frames of slack per tx or core reset. The activation rule after a core
  reset allows 2P + 3 ticks + 25 µs from the commit, 2.09 ms for P = 48,
  above 2 ms. Synthesis does not catch an ABC failure (yosys-abc aborted in
  `&mfs` twice at ddf93b8 and Yosys went on).
