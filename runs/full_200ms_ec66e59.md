# 200 ms with transit, host traffic, PTP and a trace, on the port queues

The `full` case was run again at ec66e59, the first commit with the port
queues, the stale-drop rule, the trace's short-frame lead and the crossing
and host clean-ups together: `make sim-build` in a clean worktree, then
`tb/top/run_case.sh -j 1 -t 14400 ... tests/cases/top/long/full.args`. It
simulated 215 ms in 1,391 s (154 µs/s) and passed. The same case at
0793205, before those changes, failed only the trace's wire start (26 of
13,255 records 18 to 22 ns early, `runs/trace_wire_start.md`).

| Check | 0793205 | ec66e59 |
|---|---|---|
| audio frames a port, byte for byte against the model | 48,699, none late, missing or mismatched | 48,699, none late, missing or mismatched |
| smallest margin to `D + 25 µs`, both ports | 3.558 µs | 3.558 µs |
| trace records equal to port 0's pins | 13,255 | 13,255 |
| trace wire start against the pins | -22 to +2 ns, 26 outside the window | -2 ns (6,619), +2 ns (6,636) |
| trace read back over SPI | words 661,248 to 661,503 and 0 to 39 | the same, equal to the memory |
| PTP and host frames sent, byte for byte, none aged | 168 + 84 and 167 + 84 | 168 + 84 and 167 + 84 |
| transmit timestamps / receive timestamps | 335, 0 to +4.0 ns / 462, -3.97 to +4.01 ns | the same |
| trapped frames read back | 252 and 210 | 252 and 210 |
| transit sent, forwarded, good frames dropped and counted | not recorded | 39,107, 4,407, 34,700 from port 0; 39,027, 4,462, 34,565 from port 1 |

```
port 0: 48699 frames checked, 0 late, 0 missing, 0 mismatched, 0 other errors, 2 zero-filled at a loss or jump, smallest margin to D + 25 us 3.558 us over 3237 3+3 ticks, overall 3.558 us
tb_top: trace of port 0: 13255 records, 5053125 frame bytes, equal to the frames at the pins 2424 to 50156304 ns after ARM; wire start -2000 to 2000 ps off the pins
tb_top: PASS
```

Most transit frames are dropped because at the stated load the gate fits
no non-audio frame over 826 bytes (README known issues); every drop is
counted by the chip. The three 200 ms rows of 8ecb470 (`stated`,
`one_bank`, `slip`) were not run again.
