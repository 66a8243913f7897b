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

The design is specified in `doc/specification.rst`, the host's view in
`doc/interface.rst`, the tests in `doc/verification.rst`, and the reviews
of the plan and of the scheduler's structure in `doc/design_review.rst`.

## Status

Figures come from the commits and runs named in each row. `runs/` holds
the records. The three 200 ms rows at 8ecb470 were not run again after the
scheduler's rework; the 200 ms `full` run at ec66e59 covers the stated
load on the port queues, beneath transit.

| Target | Status | Figure | Commit, record |
|---|---|---|---|
| Stated load, 256 flows, both ports, every frame byte for byte, none late or lost | met over 200 ms | 95,870 frames, smallest margin to `D + 25 µs` 3.726 µs | 8ecb470, `runs/sim_200ms.md` |
| Same with every flow's channels in one bank | met over 200 ms | 95,870 frames, 3.726 µs | 8ecb470, `runs/sim_200ms.md` |
| Same with the TDM frame at the 8-cycle slip limit | met over 200 ms | 95,870 frames, 3.546 µs, frame 7.62 to 8.01 audio cycles behind | 8ecb470, `runs/sim_200ms.md` |
| Stated load beneath line-rate transit both ways, every audio and forwarded frame checked, drops counted | met (2 ms short form) | 487 audio frames a port, 3.718 and 3.614 µs; 112 and 94 transit frames forwarded, every missing good frame counted by the chip | 99267bc, `runs/transit_gate.md` |
| Clock stop and return, link loss, a reset of each domain alone, overload, re-commit, SPI traffic during the load | met (short forms); pass again on the port queues in CI (1c577ec), and the reset and clock-stop cases with late synchronizer resolution (`make sim-metastable`, 14 of 14, dbbc8a8) | resume 1,012 to 1,085 µs after a return, smallest margin 3.558 µs | f85b9c5, `runs/robust_cases.md` |
| Second boundary after a time set, trims 0 and +25,000 ppb; two 48 × 8 flows due together | met (short forms) | 3.710 and 3.706 µs; 5.074 µs | dc69c15, 5df65a7, `runs/second_time_step.md` |
| Switch, host frames, PTP timestamps, MDIO, trace capture | built, unit testbenches pass | see the unit rows of `doc/verification.rst` | 1fb120b |
| Host frames, PTP timestamps, MDIO, receive errors and trace agreement through the pins | met (short forms); every check of these cases seen failing on a bad input (`make sim-bad`, 22 of 22, c2b4593 and again on dbbc8a8) | timestamps within -4.0 to +4.0 ns of the PHY models' SFD times, trace records equal to the pins, wire start within ±2 ns | 1d59cfa, 39ca486, c2b4593, `runs/full_200ms.md`, `runs/trace_wire_start.md` |
| 200 ms of the stated load under line-rate transit with PTP and host traffic and a 50 ms trace | met | 48,699 audio frames a port byte for byte, none late or lost, smallest margin 3.558 µs; 13,255 trace records equal to the pins, wire start within ±2 ns; 335 transmit and 462 receive timestamps within 4 ns | ec66e59, `runs/full_200ms_ec66e59.md` |
| Scheduler out of context at 67 MHz, three seeds | met | 67.99 to 72.50 MHz, no hold violation; 8,749 LUT4, 39 EBR (21,022 and 73 with the heaps at 82a7e48); port queue 95.27 to 104.79 MHz, 709 LUT4, 7 EBR; dispatcher alone 80.48 MHz (e37b3eb), the other scheduler units alone not rerun since 82a7e48 | 4d36bb4, 5f2119b, `runs/sched_queue.md` |
| Other units out of context, a third above their clock | met | store 125.82 MHz, engine 122.65, switch 78.52, gate 84.31 (ec66e59), host frames 115.7 (dec6f79), trace capture 77.48 (602426a) MHz at 67; receive path 199.80 MHz at 167; HyperRAM controller 174.92 MHz at 133; switch ingress 87.51 (dec6f79) (worst seeds) | `runs/store-ooc.md`, `runs/switch_ooc.md`, `runs/gate_ooc.md`, `runs/hram_ooc.md`, `runs/rx_ooc.md`, `runs/trace_wire_start.md` |
| Transmit side routed on the LFE5U-85F-8BG554, real LPF, every used clock met | met at 28d47f7 | `clk_core` 56.26 MHz (50), `clk_tx` 140.63 MHz (125), `clk_audio` 146.56, `clk_rx0` 421.41, `clk_rx1` 292.65 MHz, no hold violation, 43,934 LUT4 sites | 28d47f7, `runs/pnr_28d47f7.md` |
| Complete chip routed on the LFE5U-85F-8BG554, real LPF, every clock met | met at ef52864 on the committed seed and on seed 4 | `clk_core` 56.69 MHz (50), `clk_tx` 126.14 (125), `clk_rx0` 163.96, `clk_rx1` 165.18, `clk_audio` 148.10, `clk_hram` 137.38, `clk_hram90` 300.84 MHz, no hold violation; 57,891 of 83,640 LUT4 sites, 129 EBR; router1 100 minutes | ef52864, `runs/pnr_complete_ef52864.md` |
| Four seeds, bitstream | two of four seeds met at ef52864, two stopped unrouted; `ecppack` of seed 1 made a bitstream; the four seeds of e4d8593 unrouted at landing | seed 4: `clk_core` 57.59 MHz, every clock met | ef52864, e4d8593, `runs/pnr_complete_ef52864.md`, `runs/pnr_complete_e4d8593.md` |
| CI (`.ci/run` on a clean clone, empty environment) | met | 18 stages passed in 11 min 47 s, 22 top-level short cases and 4 planted faults among them | 1c577ec |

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
| `make synth`, `make pack`, `make pnr`, `make pnr-seeds`, `make bitstream` | synthesis, pack-only, place and route on the committed seed, and on four seeds; `ecppack` of the committed seed once its report passes | 10 min to 2 h |
| `make ooc-<unit>` | one unit placed and routed out of context on three seeds | 5 to 40 min |
| `make results` | rebuilds every committed result from the sources: long cases, four-seed place and route, out-of-context timing | about 6 h |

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

Not built yet:

- Per-flow VLAN tags and priority in the header engines and the switch
  ingress (the ingress reads a tag but does not act on it).
- Gate-level smoke test of the synthesized netlist, line coverage of the
  top-level testbench, and a four-state Icarus run of the top level. Icarus
  four-state runs exist for the engine, audio, clock and switch units only.

Unmet or open:

- The complete chip is shown routed with every clock met at ef52864 only
  (seeds 1 and 4; seeds 2 and 3 were stopped unrouted after 40 minutes of
  router1). The commits after it change the port queue's encoders and
  contract, the dispatcher, the gate's line estimate, the trace tap, the
  crossings' settle counter, `reg_fanout`, the ingress ready and
  `HOST_TX_SEND`. Their complete chip (e4d8593) was placed with HeAP on
  four seeds, but router1 still had 38,530 to 51,492 arcs left after about
  63 minutes when the work was landed, so no clock of it is shown met
  (`runs/pnr_complete_e4d8593.md`; the static placer's runs of ec66e59
  and 602426a are in `runs/pnr_static_ec66e59_602426a.md`). With HeAP a
  route takes about 100 minutes of router1, and `clk_tx` met by 1.14 MHz
  on seed 1. The static placer routes in about 40 minutes but left
  `clk_core` at 46.58 MHz (ef52864) and 50.11 MHz on the one seed of
  ec66e59 that finished.
- Checks never seen failing on a bad input: in the robustness cases
  `PORT_STATUS` with the link down, the `STATUS` bit checks, the `IRQ_N`
  checks (never fell, forbidden bits, low after clearing), the `READY`
  checks after a HyperRAM reset, `FLOW_STATUS` during a core reset and the
  SPI-load `STATUS` and `FLOW_RTP` checks; in `tb_top.sv` the final and
  transit checks, bring-up and configuration read-backs, the time set and
  `IRQ_N` with `IRQ_ENABLE` at zero; most checks of the RGMII and TDM
  models and of the scoreboard. In the port queue, the assertion on a
  drain's bucket read against an insert's write and the contract
  assertions (pop without a settled head, two due ticks in one batch).
  `RX_CUT` fails in the `rx_counters` bad case, but no expected line names
  it.
- The scheduler is 8,749 LUT4 and 39 EBR out of context (4d36bb4,
  `runs/sched_queue.md`), against about 7,000 LUTs and 28 RAMs that the
  plan estimates for flow tables, calendar and heap; the dispatcher,
  sequence state and look-ahead are not in that estimate. The two port
  queues need 14 blocks where the plan's unit table gives 8 to calendar and
  heap together.
- At the stated load the egress gate fits no non-audio frame longer than
  826 bytes, so full-size transit and host frames wait at the head of their
  queue until their age limit (2 ms) drops them, and shorter frames behind
  them then go. The plan expected a full-size frame to fit once every three
  ticks; those windows exist only by pushing an audio batch late, which made
  two frames 0.33 µs late under line-rate transit before the gate was
  changed (e67fd6a). In the `transit` case 112 and 94 of about 380 good
  frames a port were forwarded in 2 ms.
- PTP frames are bounded to about one tick behind the head of their queue
  only at the review row 14 load. At the stated load the window before some
  batches holds 579 bytes and the one before a 3 + 2 batch none, so a PTP
  frame's wait there is not bounded to one tick.
- A stale drop at dispatch pushes no token. By reasoning only, this
  leaves no wire time in the gate's look-ahead: a packet of the current
  jump epoch is stale only when more than 126 - 2P ticks past its due tick,
  which is outside the three ticks the look-ahead holds, and the look-ahead
  ignores other epochs. No test shows it. A 48 × 4 frame took 203 to 389
  cycles to build after its tick when its engine held an older job, against
  about 195 cycles in the Scheduler budget.
- Entries queued for a port whose link is down are still dispatched, built
  and discarded at full build speed; a worst case worked by hand delays the
  other port's frames by up to about 7.7 µs (design review row 39). A head
  more than 63 ticks old reads a newer tick's wire-time sum (row 40). The
  one-bit jump epoch repeats after two time sets close together, so an old
  frame can lower a new batch's look-ahead figure (row 41). The stale-drop
  rule of row 36 is tested at one phase of the drops against the tick only.
- No clock crossing is bounded in the routed delays. nextpnr does not time
  paths between clocks and its `set_false_path` does nothing, so the
  crossing list in the specification is the only record of them. The
  gray-coded port cycle counters need under 8 ns of skew between bits,
  which was not measured. The `clk_hram` to `clk_hram90` CK path is untimed.
- The crossings' ready outputs now fall asynchronously when the far reset
  asserts. At that first edge two core flops that sample them may see
  different values; the window is small but not proven safe.
- The ECP5 RAM bodies are compared with the generic bodies against a
  behavioural DP16KD model written here from Yosys's and nextpnr's
  mapping files, because Yosys installs no simulation model of DP16KD or
  PDPW16KD. A same-address read of the word the other port writes is
  assumed undefined, and output registers are not modelled.
- PLL phase settings (90° on the transmit and HyperRAM clocks) are not
  checked by nextpnr and were not measured.
- The HyperRAM timing figures (tCSM, tRWR, tCSS, tRP, tVCS, tCKD, latency
  4 up to 100 MHz) were typed from memory, because the datasheet could not
  be reached here; the specification marks them unchecked. Latency 4 and
  tRWR are used at exactly their limits at 100 MHz, so a fast clock breaks
  both on paper. The read sampling budget at 25 MHz rests on assumed I/O
  and board figures, and no bound on a host fetch's time during a capture
  is derived.
- The receive path loses complete frames still in the bridge at an rx
  reset without counting them, does not count frames that arrive while
  its crossing is down, and may lose a frame of 8 bytes or less that
  follows another within three cycles. Only 1000 Mb/s is received.
- The learning table picks its set by an XOR fold, so chosen addresses can
  fill one set (a refused learn only means the address keeps being
  flooded). Its ageing sweep has the lowest priority and was not measured
  under sustained traffic. The ingress waits without a time-out for
  `port_time` to answer a host-bound frame. Frames forwarded to a port
  whose link is down wait in its transit queue until their age limit.
- The static placer stalls on out-of-context netlists that hold both block
  and distributed RAM (`switch_core`, `frame_queue`, `host_frames`), so
  those units are placed with HeAP (`OOC_PLACER_<unit>`).
- The scoreboard's expectations come from the model's own calendar, so
  the schedule is checked against a second reading of the same rules. Only
  the known-answer frames are independent of the model.
- The RGMII timing assumes the PHY's internal TXC delay is off and that
  the PHY delays RXC. Both are assumptions.
- In Verilator 5.046 a nonblocking assignment made in a task right after
  `@(posedge clk)` reaches the design at that same edge. The receive and
  switch testbenches drive from `always` blocks for this reason; the older
  unit testbenches were not reviewed for it.
- The planted-fault check: `scheduler_tb` has no watchdog of its own (the
  harness gives unit testbenches 420 s), flow lines in the place and route
  recipes are run by no CI stage, so a fault drawn there would stay
  uncaught, and a change under 0.05 MHz in the flow's clock targets would
  not be seen in the pack report.
- The simulated metastability model takes any change in the last 10 % of
  a period as possibly late, which is wider than a real flop; the stamp
  conversions widen to +6.2 ns under it.
- Top-level weaknesses: packets in the settle windows around a port change
  (2 to 60 µs) may be missing without an error, one sequence skip is
  allowed after a frame cut before byte 46, and `FRAMES_SENT` gets three
  frames of slack per tx or core reset. An access in the first cycle after
  a release is made exactly only for the receive ports at the top level;
  the other ports rely on the unit testbenches. The activation rule after
  a core reset allows 2P + 3 ticks + 25 µs from the commit, 2.09 ms for
  P = 48, above 2 ms.
