# Time set and frames in flight: `second` case

All figures below come from the working tree on top of commit 2ed81c3, before it was committed.
The top-level runs used a private build with two lines that the tree does not hold yet: the
`tick_jump` connection of `audio_egress` in `aoip_core`, and the expected jump count in `tb_top`
computed by the new time-set rule (47857 in place of 47856 for the `second` case).

## Cause

The `second` case failed on both trims with 28 scoreboard errors and `FRAMES_LATE` reading 20 and 8.

```
aoip_sb: port 0 flow 14: frame n=14658723381805 seq 14295 at 11769362000 ps: first sample, bytes, late from byte 40
aoip_sb: port 0 flow 0: frame n=14660155055994 seq 24 at 14768498000 ps: bytes, late from byte 40
16751374110 ps tb_top: ERROR FRAMES_LATE 0 reads 00000014, expected 00000000
2203 passed, 28 failed
```

There were two faults. The time set loaded `S × 48000 + floor(3 N / 62500)` with phase zero forty
cycles after the wallclock, so the NCO started up to a sample plus 800 ns behind. The re-alignment at
the next second moved the reference edge by that much, the TDM front end slipped, `audio_valid` fell
and the frames due at the second went out late with zeros. Jobs in flight at the time-set jump
waited for the audio to return, and the scoreboard could not place their old timestamps.

## Fix

- The timebase loads the count at the first nominal sample boundary at least 40 cycles after the
  write, from a 16-step divider and a running remainder. A second before or in that cycle cancels
  the load.
- The engine sends a sample as zero when `audio_valid` is low and `written_mc` has not reached it,
  so a job in flight ends at once.
- The egress does not judge frames due below the count of the last jump tick, for 64 ticks.
- The scoreboard keeps tick times per epoch of the count, matches timestamps on 32 bits, accepts a
  zero tail for packets due from `c - 1` to `c + 1` at a loss or jump, and extrapolates the deadline
  of a due tick that a jump replaced.

## Results

| Check | Before | After |
|---|---|---|
| `second`, trim +25,000 ppb, 2000 µs | FAIL, 28 scoreboard and 2 testbench errors | PASS, 2242 passed, 6 frames zero-filled at the jump, margin 3.706 µs |
| `second`, trim 0, 2000 µs | not run | PASS, 2242 passed, 6 zero-filled, margin 3.710 µs |
| `stated`, `one_bank`, `slip`, 2500 µs | not run | PASS each, 1070 passed, margins 3.726, 3.726, 3.546 µs |
| reference shift at the second after a time set, `tb_timebase +short`, trims 0 and ±25,000 | up to 913 cycles (old RTL, same testbench) | at most 0.719 cycles |
| same, every trim of the testbench | 91 failed checks (old RTL) | 234 passed, 0 failed, worst 7.007 cycles at +8,388,607 ppb against a limit of 10.08 |
| `timebase` out of context, 67 MHz target, seed 1 | 986 LUT4, 1156 FF, 543 CCU2C, 92.96 MHz | 1003 LUT4, 1164 FF, 565 CCU2C, 103.12 MHz |
| `packet_engine`, `audio_egress` out of context | not run | 122.65 MHz and 124.94 MHz, 2042 and 857 LUT4 |

The runs were made with
`build/timestep/simp/obj/Vtb_top +verilator+rand+reset+2 +verilator+seed+1 +case=... +trim=... +traffic_us=...`,
`make test-time`, `make test-engine`, `make model-test`, `make pnr-time` and `make ooc-engine`,
each with `BUILD=build/timestep`.

## Checks seen to fail

- `tb_timebase +short +stall_after_set` holds the NCO for forty cycles after each load and fails
  the reference shift check (−40.3 cycles at trim 0). The same testbench fails on the old RTL.
- `tb_packet_engine +old_gather_rule` fails "frame ready within 300 cycles", and
  `+old_egress_rule` fails "only the frame of the new count is late after the jump (3 late)".
- The scoreboard unit tests zero-fill a frame outside the window, leave a non-zero sample after the
  zeros, and delay a frame due at a replaced tick, and each is reported.

## Not checked

- Long forms of the cases were not run. A backward jump is not covered at any level.
- `make lint` fails on the tree as it stands with `PINMISSING` for `tick_jump` until `aoip_core`
  connects it. With the connection, Verilator lint and the slang elaboration of `aoip_top` are clean.
