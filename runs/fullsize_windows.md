# Full-size windows beneath the stated load

The gate used to keep every audio batch where it would begin without
non-audio frames, so no frame over 826 bytes ever started at the stated
load and full-size transit and host frames waited for their 2 ms age
limit. The change (37ef1a1, with the per-port job limit of 4bcf5a4) lets
a non-audio frame push the batches behind it up to their own deadlines
less the reserve, checked over a fourth look-ahead entry and a horizon
term, and gives each engine four frame buffers so that a pushed batch no
longer starves the next one. `doc/windows.py` derives the windows, the
rate and the buffers; the specification's Windows section holds its
tables.

## Top-level short cases

`tb/top/run_case.sh` on the tree of 4bcf5a4 (before its commit, in a copy
with the per-port job limit), then again in CI:

```
full_size_transit: pass   port 0: 37 full-size transit frames in 144.0 ticks of the rate window, 0.2569 a tick, 33 to 42 allowed
                          port 0: 2017 frames checked, 0 late ... smallest margin to D + 25 us 1.134 us
overload:          pass   port 1: 1184 frames checked, 0 late ... smallest margin to D + 25 us 2.354 us
link_down_worst:   pass
stated:            pass   smallest margin 3.710 us on both ports
```

| Case | Before (a15e7c2 and earlier) | After (4bcf5a4) |
|---|---|---|
| `transit`, good frames forwarded in 2 ms, port 0 / 1 | 123 / 100, none over 826 bytes | 244 / 219 |
| `full_size_transit`, full-size frames a port a tick | 0 (every one aged) | 0.257 |
| smallest audio margin under full-size transit | 3.718 µs (no full-size frame sent) | 1.134 µs |
| `overload`, the other port | on time | 2.878 µs late with 16 buffers alone, 2.354 µs early with `PORT_JOBS` |

## The per-port job limit

The first integration of 16 buffers failed the `overload` case: two frames
of port 1 (flow 146) left 2.878 µs late. With a buffer quota of 8 and two
jobs an engine, port 0's overloaded backlog, whose heads always have the
earlier latest start, took all eight gather contexts. The earlier quota of
four buffers had also limited each port to four jobs. `PORT_JOBS` (4)
restores that limit while keeping eight buffers a port for built frames.

## Not run

The long forms after `PORT_JOBS` (the long `full_size_transit` ran at
a15e7c2 with the full-size RTL: 492 frames a port in 1,920 ticks, margin
1.134 µs), the 200 ms run's result is in `runs/full_200ms_4bcf5a4.md` if
it finished, out-of-context timing of the dispatcher with `PORT_JOBS`.
