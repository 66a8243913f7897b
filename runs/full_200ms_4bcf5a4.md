# 200 ms full case with full-size transit (4bcf5a4)

`make sim-build` in a clean worktree of 4bcf5a4, then
`tb/top/run_case.sh -j 1 -t 14400 ... tests/cases/top/long/full.args`, whose
transit now carries `+transit_mix=full` (1,522 and 1,518-byte frames in
turn, every fourth frame shorter) at line rate both ways, beneath the
stated load with PTP and host traffic, time sets and a 50 ms trace of port
0. The machine was shared with other runs: 2,152 s of wall time for 215 ms.

```
port 0: 48715 frames checked, 0 late, 0 missing, 0 mismatched, 0 other errors, 2 zero-filled at a loss or jump, smallest margin to D + 25 us 1.134 us over 3238 3+3 ticks
port 1: 48715 frames checked, 0 late, 0 missing, 0 mismatched, 0 other errors, 2 zero-filled at a loss or jump, smallest margin to D + 25 us 1.134 us over 3238 3+3 ticks
tb_top: trace of port 0: 12719 records, 5723784 frame bytes, equal to the frames at the pins 4960 to 50158496 ns after ARM; wire start -2000 to 2000 ps off the pins
tb_top: port 0 PTP queue: 168 queued, 168 seen byte for byte, 0 aged, longest wait 63407 ns
tb_top: port 0 host queue: 84 queued, 84 seen byte for byte, 0 aged, longest wait 65713 ns
tb_top: 335 transmit timestamps within 0 to 4000 ps of the pins
tb_top: 462 receive timestamps within -4019 to 4021 ps of the pins
tb_top: transit from port 0: 16327 sent (0 bad), 2506 forwarded, 13821 good frames dropped
tb_top: transit from port 1: 16366 sent (0 bad), 2528 forwarded, 13838 good frames dropped
97430 passed, 0 failed
hyperram_model: 23273 transactions, 0 refresh collisions, 0 errors
```

| | ec66e59 (gate without pushes, mixed transit) | 4bcf5a4 (full-size transit) |
|---|---|---|
| audio frames a port, none late or lost | 48,699 | 48,715 |
| smallest margin to `D + 25 µs` | 3.558 µs | 1.134 µs |
| trace records equal to the pins | 13,255 | 12,719 |
| longest PTP wait | not recorded | 63.4 µs |

Every transit frame that was not forwarded was dropped and counted by the
chip (the case's transit checks compare the gap with the chip's drop
counters). The margin fell from 3.558 to 1.134 µs because full-size frames
now push batches toward their deadlines, as the specification's Windows
tables give (55.0 cycles, 1.10 µs, at the latest hand-over; the run's
1.134 µs lies above it). The run does not count full-size frames apart;
`full_size_transit` measures their rate. The HyperRAM ran at latency 6 with
five recovery cycles (e45c63d).
