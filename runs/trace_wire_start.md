# Trace wire start of short frames

The 200 ms `full` run failed only the trace's wire start: 26 of 13,255
records were 18 to 22 ns early (at 0793205, the last commit before the port
queues; `tb_top: ERROR 26 of 13255 trace records have a wire start outside
-10700 to 13300 ps of the pins`, every audio frame equal to the model, none
late, smallest margin 3.558 µs on both ports). The records were 60-byte
frames and frames sent back to back behind them. The first failing record
of the long `trace` case was a 60-byte frame after 3,880 ns of idle line,
so spacing was not the cause.

## Cause

The transmit bridge starts a frame when 16 of its words or its end mark
have reached the tx side. The 16th word crosses with the write pointer. The
end-mark count is registered once more on the write side of `cdc_fifo` and
then crosses through the same synchronizer, so it arrives exactly one core
cycle (20 ns, 5 units) after its word. A frame of fewer than 16 words can
only start on the mark, and among frames of 60 bytes or more only a 60-byte
frame at lane 0 (15 words) is that short. The estimate gave it the same
lead of 17 units as every other frame, and the frames behind it inherited
the error through `line_free`.

## Fix

`trace_capture` takes a lead of 22 units for a frame that ends before its
16th word, 17 for the others, from the registered word count. The first
version selected the lead before the compare with `line_free` and missed
67 MHz out of context (64.53, 65.16, 65.48 MHz); both compares now run side
by side and the frame length only picks between them.

| Run | lead 17 for every frame | lead 17 or 22 |
|---|---|---|
| `tb_wire_start`, 4,640 frames, 16 tx phases (`make test-mac`) | 798 outside, -22.0 to +5.5 ns | 0 outside, -2.0 to +5.5 ns |
| `tb_wire_start`, `-DAOIP_METASTABLE`, seeds 1 to 3 (`make test-metastable`) | not run | 0 outside, -2.5 to +5.5 ns |
| top-level `trace`, short form | | 259 records, -2 ns (130), +2 ns (129) |
| top-level `trace`, long form | 2 of 2,501 at -18 ns | 2,501 records, -2 ns (1,244), +2 ns (1,257) |
| top-level `full`, 200 ms | 26 of 13,255 outside (0793205) | 13,255 records, -2 ns (6,619), +2 ns (6,636), no scoreboard error |
| `make ooc-trace_capture`, 67 MHz | 84.01 to 85.42 MHz, 2,390 LUT4 | 77.55 to 78.77 MHz, 2,461 LUT4 |

The "lead 17 or 22" top-level runs were built from the working tree on
107ae43 with this change and the uncommitted crossing and host clean-ups
that landed in dec6f79, not from a clean checkout. The long `trace` run
before the change used the same tree with the old `trace_capture`.
`tb_wire_start +inject=early` fails as it must (`make test-mac-inject`),
and the reference model of `tb_trace_unit` takes the same rule
(`make test-hram` 10 runs pass, `make test-hram-bad` catches all 84 faults).

Not changed: the stated window of -10.7 to +13.3 ns, which is wider than
the -2.5 to +5.5 ns now measured.
