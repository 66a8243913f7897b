Design review
=============

The plan was reviewed against the requirements before design work began.
Each row is a fault shown with a concrete case, the fix taken into the
specification, and the test or run that covers it. Rows 1 to 9 come from
the first review, rows 10 to 14 from a second reading of the plan. "Not
yet run" means the test is specified but has not been run on the design.
The unit testbench results are from commit 28e48ac.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both ports reach a 3 + 3 tick at once and share four engines, eight buffers and, in the one-bank map, two read ports. Ties broken by flow number idle port 1's line for about 4 µs, so its last payload byte leaves up to 2.7 µs late.
     - high
     - Per-port heaps, dispatch by the heads' latest start on their own port with equal starts alternating, per-port grant in the crossbar, at most four buffers per port, one memory per frame buffer.
     - top-level case ``one_bank``: 200 ms, 95,870 frames byte for byte, none late, smallest margin 3.726 µs (``runs/sim_200ms.md``)
   * - 2
     - With line-rate transit the gate filled every window up to the bare deadline, leaving no margin with mixed frame lengths.
     - medium
     - The gate ends at the deadline less the batch's wire time, the egress latency and a reserve register (0.5 µs), which gives way before full-size transit does.
     - not built (switch): specification, Egress gate and queues
   * - 3
     - The TDM frame may trail its tick by 8 audio cycles, slot 7 was handed over only at slot end, and 12 heap inserts followed the write: 0.56 to 0.73 µs against 0.5 µs allowed.
     - medium
     - Hand-over after each slot's last data bit, inserts a tick ahead, dispatch a tick ahead with pre-gathering, lag budgeted at the slip limit.
     - top-level case ``slip``: 200 ms with the frame 7.6 to 8.0 audio cycles behind its tick, no re-alignment, smallest margin 3.546 µs (``runs/sim_200ms.md``)
   * - 4
     - A clock monitor inside the domain it held in reset never saw the clock return, so flows never resumed.
     - high
     - Each monitored clock drives a counter bit with no reset, counted from the core.
     - ``tb_clock_monitor`` (loss and return) passes. Clock stop and return at the top level: not built
   * - 5
     - Resetting one side of a crossing left pointers or toggle levels disagreeing, so stale words were sent as a phantom frame.
     - high
     - A crossing is reset as a whole, neither side ready until both have seen the release, partial frames dropped and counted.
     - ``tb_tx_bridge``: 92 resets of one side alone in mid-stream, each followed by an access in the first cycle, no phantom or repeated word. ``tb_audio``: ``cdc_handshake`` with source and destination resets in flight
   * - 6
     - On link loss built frames were held, sent 100 ms late or leaving sequence gaps, and pinned buffers the other port needed.
     - high
     - The port's frames are discarded at once, the sequence number advances only when a frame starts, and the quota protects the other port.
     - ``tb_packet_engine`` discard mode and ``scheduler_tb`` link loss with no sequence gap pass. Link loss at the top level: not built
   * - 7
     - An overloaded port starved the other, and an overcommitted table read refilled bank slots under old timestamps.
     - medium
     - Per-port quota and heaps, a calendar overload flag, and a stale-packet drop at dispatch.
     - ``scheduler_tb``: port 0 with 80 flows of 6 × 8 raises the overload flag while port 1's 616 packets stay on time. Stale drops use no sequence number
   * - 8
     - A two-bit epoch wrapped after four clock flaps, and did not advance on an audio reset with the clock running.
     - medium
     - A ``valid_from`` media count at every audio resume, samples below it sent as zero.
     - ``tb_audio``: audio reset alone and clock stop and return, ``valid_from`` checked after each. Four flaps in a row: not run
   * - 9
     - The SPI budget ignored the synchronizer, leaving 13 to 53 ns of setup at 10 MHz.
     - medium
     - SCLK at most 8 MHz, MISO valid at most 87 ns after the edge.
     - ``tb_host``: 8 MHz host sampling MISO at the SCLK edge over 20 phase offsets, MISO settled at most 59.9 ns after the edge
   * - 10
     - With zero trim the NCO is 11,488,000 counts short of its 48,000th wrap when the second arrives, and re-alignment resets the phase, so the tick for ``S × 48000`` was never issued and every offset-0 flow lost a packet each second.
     - high
     - A tick is the issue of a new media count. Re-alignment issues the tick for ``S × 48000`` unless it was already issued.
     - ``model-test`` and ``tb_timebase`` (zero and five other trims over several seconds, each tick issued once), top-level case ``second`` at trims 0 and +25,000 ppb
   * - 11
     - Two 48 × 8 flows alone on a port, due together, were gathered only after ``D``, so the second frame's last byte left at about ``D`` + 28.4 µs.
     - high
     - Dispatch during the tick before ``D``, gather all samples already written, and leave only ``C`` reads and the header after ``D``.
     - top-level case ``two_large`` (two 48 × 8 flows at offset 0 on each port): 20 frames, smallest margin 5.074 µs. ``tb_packet_engine``: a pre-gathered 48 × 8 job is ready 17 cycles after its last sample is written
   * - 12
     - One heap for both ports let port 0's overload backlog sit at the top while port 1's flows waited behind it, about 100 µs late and growing.
     - high
     - A heap per port and dispatch of the earlier head among ports with a free buffer within quota.
     - ``scheduler_tb`` overload case as in row 7
   * - 13
     - The moment a shadow commit takes effect was undefined, so a packet entered at 6 × 8 could be built at 48 × 8 with 42 unrecorded or repeated samples.
     - medium
     - A commit applies per flow at the packet boundary when the next wheel entry is made. The packet already scheduled keeps its generation of the configuration.
     - ``scheduler_tb``: packets at ticks 600 and 606 keep 6 × 8 and the first 48 × 8 packet is (624, 48). A second commit waits for the old generation. The model's calendar tests
   * - 14
     - A full-size host frame never fits the windows left by four short and two long frames each tick, so it blocked its queue and the PTP frames behind it for ever.
     - high
     - Age limits with drop counts on host queues too, and a PTP queue ahead of other host frames.
     - not built (host queues): specification, Egress gate and queues
