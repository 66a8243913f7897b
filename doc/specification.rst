Endpoint transmit side: specification
======================================

The chip takes 256 audio channels from 32 TDM8 lanes, packs them into up to
256 RTP flows and sends each flow on one of two gigabit RGMII ports. Each
frame's last payload byte must be on the wire within 25 µs of the end of its
last sample's period. The core runs at 50 MHz and reaches the 125 MHz
transmit clock through speed bridges. This document is the reference for the
RTL, the C++ model and the testbenches. It supersedes the plan it grew from
wherever they differ, and the review rows that changed it are listed in
``design_review.rst``.

Terms
-----

``mc``
   Media count. The number of 48 kHz sample periods since the PTP epoch,
   kept as 64 bits in the timebase and as its low 32 bits everywhere else.
   Comparisons on 32-bit counts use serial-number arithmetic.

tick ``t``
   The core cycle in which the media count takes the value ``t``. Sample
   ``t`` is the sample captured in the TDM frame that starts at tick ``t``.
   Its period ends at tick ``t + 1``.

``P``, ``C``
   A flow's packet time in samples and its channel count.

``D``
   The deadline reference of a packet with first sample ``n``: the end of
   its last sample's period, which is tick ``T = n + P``. ``T`` is called the
   packet's due tick. The last payload byte must leave the RGMII pins by
   ``D + 25 µs``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Timebase
     - ``timebase``
     - core
     - wallclock, 48-bit NCO, media count, 48 kHz reference, PPS
   * - TDM front end
     - ``tdm_frontend``
     - audio
     - 32 ``tdm_lane`` deserializers, ``audio_clock_divider`` wrapper, alignment to the reference, slot holding register
   * - Sample writer
     - ``sample_writer``
     - core
     - slot crossing receive side, media count tagging, bank write commands, valid-from
   * - Sample store
     - ``sample_store``
     - core
     - 16 banks of three ``ram_tdp_2kx9``, read crossbar to four engines
   * - Scheduler
     - ``scheduler``
     - core
     - flow table (shadow, two active generations, live state), calendar wheel, two port heaps, dispatcher, buffer pool
   * - Packet engines
     - ``packet_engine`` ×4
     - core
     - gather, checksum, header build, two frame buffers
   * - Audio egress
     - ``audio_egress`` ×2
     - core
     - dispatch order queue, frame read-out to the transmit bridge, start, release and late reporting
   * - Transmit bridge
     - ``tx_bridge`` ×2
     - core to tx
     - ``cdc_fifo`` of 36-bit words
   * - MAC transmitter
     - ``mac_tx`` ×2
     - tx
     - preamble, FCS, inter-frame gap, ``rgmii_tx`` DDR output
   * - RGMII receive front end
     - ``rgmii_rx`` ×2
     - rx0, rx1
     - DDR capture, in-band link status
   * - Host
     - ``spi_slave``, ``host_regs``
     - core
     - SPI register bridge, global registers, interrupt
   * - Clocks and resets
     - ``clock_reset``
     - all
     - PLL wrappers, reset synchronizers, clock monitors

The receive path beyond the in-band status, the switch core, the host frame
queues, PTP timestamp FIFOs, MDIO, trace capture and the HyperRAM
controller are specified here where the transmit side depends on them, and
are not yet built. The README lists them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 50 MHz
     - PLL 0 ``CLKOS2`` from the 25 MHz oscillator (VCO 500 MHz)
   * - ``clk_tx``, ``clk_tx90``
     - 125 MHz, 0° and 90°
     - PLL 0 ``CLKOP`` and ``CLKOS``
   * - ``clk_hram``, ``clk_hram90``
     - 100 MHz, 0° and 90°
     - PLL 1, fed from PLL 0 ``CLKOS3`` (100 MHz)
   * - ``clk_rx0``, ``clk_rx1``
     - 125 MHz ±100 ppm
     - each PHY's RXC
   * - ``clk_audio``
     - 24.576 MHz
     - jitter cleaner, returned on a PCLK pin

Every pair of clocks is treated as asynchronous, PLL-related ones too. BCLK
(12.288 MHz) and FS (48 kHz) are enables inside the audio domain and leave
on pins from flops.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its
own clock through ``reset_sync``. A domain is held in reset while any of
these holds: the reset pin, PLL lock low (for PLL clocks), its host reset
bit in ``CONTROL``, or its clock monitor reporting the clock missing. The
host bridge and ``host_regs`` are reset from the pin and PLL lock only.
Control flops use the active-low reset ``rst_n`` asynchronously. Data-path
flops and memories have no reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - core
     - Everything in the core restarts: flow tables keep their memory contents but every flow is inactive, so the host must commit again. Crossings to every other domain are reset as a whole.
   * - audio
     - Slot hand-over stops. ``audio_valid`` falls, flows pause without sending and without using sequence numbers. At release the divider re-aligns and a new ``valid_from`` is recorded.
   * - tx (either port)
     - The port's transmit bridge is reset as a whole. The frame being sent is cut short (a runt with a bad FCS may leave), frames queued for the port are discarded without using sequence numbers, and the port's flows pause until release.
   * - rx (either port)
     - ``link_up`` of the port falls and is treated as a link loss.
   * - hram
     - Not built.

No interface accepts a transfer while the logic behind it is in reset:
``cdc_fifo`` reports not-ready on both sides until both sides have seen
the release, and ``cdc_handshake`` ignores a toggle received during or
before its own release.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - audio
     - core
     - slot record (32 samples, slot, frame counter), aligned, slip
     - ``cdc_handshake`` (held register, toggle)
   * - core
     - audio
     - ``ref_48k`` level, re-align request
     - ``sync_bit`` and edge detect, toggle
   * - core
     - tx
     - frame words
     - ``cdc_fifo`` per port
   * - rx0, rx1
     - core
     - link up, speed, duplex
     - ``sync_bit``, quasi-static
   * - clk_rx0, clk_rx1, clk_audio
     - core
     - activity toggle
     - ``sync_bit`` and edge counter in ``clock_monitor``
   * - pins
     - core
     - SPI SCLK, CS#, MOSI
     - ``sync_bit``, oversampled
   * - pins
     - audio
     - jitter cleaner lock
     - ``sync_bit``

Timebase
--------

The wallclock holds PTP seconds (48 bits) and nanoseconds (30 bits) with 32
bits of fraction. The NCO is a 48-bit phase accumulator on the core clock,
trimmed in ppb from the same correction as the wallclock, as in the AES67
FPGA endpoint overview (Technical Notes, PTP clock discipline). Unlike
there, its MSB is the 48 kHz reference and the media count is kept equal
to seconds × 48000 at every second.
Both are trimmed by the same signed ppb value ``trim`` (24 bits, from
``TIME_TRIM``). The model and the RTL use this arithmetic exactly:

.. code-block:: text

   wc_increment  = 85899345920  + ((trim * 368934881474)  >>> 32)
   nco_increment = 270215977642 + ((trim * 1160568786829) >>> 32)

``>>>`` is an arithmetic shift of the exact signed product (floor), which
needs 65 bits at the ends of the 24-bit trim range.
``85899345920`` is 20 ns with 32 fraction bits, ``270215977642`` is
``floor(2^48 × 48000 / 50e6)``, and each constant ``K`` is the nominal
increment × 2^32 / 1e9, rounded. A new trim takes effect within 64 cycles
of the register write.

Each cycle the wallclock adds ``wc_increment`` to ``{ns, fraction}``. When
the nanoseconds reach 1e9 they wrap and the seconds advance. Each cycle the
NCO adds ``nco_increment``. A carry out of bit 47 issues a tick: the media
count goes up by one.

At every wallclock second (the cycle in which the seconds advance, new
value ``S``) the NCO is re-aligned. Let ``c`` be the media count after this
cycle's own carry, if any, and ``target = S × 48000``. The phase is set to
zero. If ``c ≠ target`` the media count is set to ``target`` and a tick is
issued in this cycle. ``tick_jump`` is asserted with it when the new count
is not the count before this cycle plus one. So a tick is issued exactly once for ``target`` whether the 48,000th
wrap falls one cycle before, in, or one cycle after the second, and the
once-a-second re-alignment never swallows a tick.

A time set loads the wallclock with ``(S, N)`` in the cycle the host writes
``TIME_SET_CTRL`` and clears its fraction. The media count follows at a
sample boundary of the new time, so the NCO starts in step with the
wallclock. We follow the nominal wallclock in thirds of a nanosecond, where
a sample is 62,500 units and a core cycle 60. In cycle ``k`` after the
write its position is ``A + 60 k`` with ``A = 3 N``. The count is loaded in
the first cycle ``k ≥ TIME_SET_DELAY`` (40) in which ``floor((A + 60 k) /
62500)`` is greater than ``floor((A + 60 (k - 1)) / 62500)``. In that cycle
the media count becomes ``S × 48000 + floor((A + 60 k) / 62500)``, the
phase zero, and a tick with ``tick_jump`` is issued. The load comes 40 to
1,082 cycles after the write, and the old count runs on until then.

A wallclock second in the load cycle or before it cancels the load, and
the second's own re-alignment sets the count. A new time set restarts the
sequence. The trim is left out of the nominal position, so at the load the
NCO is behind the wallclock by less than one core cycle plus ``|trim| ×
1082`` cycles (0.027 cycles at 25,000 ppb). The next second therefore moves
the reference edge by no more than that. A jump tick is treated like an
audio clock return.

.. list-table:: ``timebase`` outputs (core domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tick``
     - 1
     - one cycle, the media count has a new value
   * - ``tick_jump``
     - 1
     - with ``tick``, the new value is not the old one plus one
   * - ``media_count``
     - 64
     - media count
   * - ``tick_in_second``
     - 16
     - ``media_count mod 48000``, kept as a counter
   * - ``wc_seconds``, ``wc_nanoseconds``
     - 48, 30
     - wallclock
   * - ``second_pulse``
     - 1
     - one cycle, the seconds advanced
   * - ``ref_48k``
     - 1
     - ``~nco_phase[47]`` through one flop. Its rising edge at the pin follows the tick cycle's closing clock edge by one core cycle
   * - ``pps``
     - 1
     - high for the first 10 ms of each second, through one flop

Audio input
-----------

TDM format
~~~~~~~~~~

Each lane carries eight 32-bit slots per 48 kHz frame, 256 BCLK periods.
A slot holds a 24-bit sample, MSB first, in its first 24 BCLK periods, and
eight zero bits. FS is high for exactly one BCLK period, the last period of
the previous frame. The codec drives SDATA on the falling edge of BCLK. We
capture SDATA in the audio cycle in which our BCLK flop goes from high to
low, which gives the round trip a whole audio cycle. Lanes are grouped by
eight: lane ``l`` uses ``BCLK[l/8]`` and ``FS[l/8]``. All four groups run
in phase. Channel ``c = 8 l + s`` is slot ``s`` of lane ``l``.

Alignment
~~~~~~~~~

``audio_clock_divider`` counts 512 audio cycles per frame and gives the
BCLK level, the FS level and a capture enable. After reset or a re-align
request the divider waits for a rising edge of the synchronized reference
and starts a frame on it, so the frame for media count ``m`` starts within
four audio cycles of tick ``m``. After that it measures, at each reference
edge, how far its frame start lies from the tick. When the distance
exceeds eight audio cycles it raises ``slip``, re-aligns on that edge and
counts the event. The first frame after an alignment whose FS pulse was
issued after the alignment is the first valid frame.

The reference reaches the audio domain one core cycle after the tick
(0.49 audio cycles) and its synchronizer adds one to two audio cycles, so
the cycle that sees the edge starts 1.49 to 2.49 audio cycles after the
tick. The front end takes the tick as two cycles before that cycle. A
frame that starts up to 8.0 audio cycles after or before its tick is
therefore never re-aligned, one that starts 9.5 or more cycles away always
is, and in between the outcome depends on the synchronizer. The frame
start is the FS fall at the pin, and the tick is the ``REF_48K`` rise at
the pin less two core cycles.

Slot hand-over
~~~~~~~~~~~~~~

In the audio cycle after the last data bit of a slot (bit 23) is captured,
all 32 lanes' samples, the slot number and an 8-bit frame counter are
loaded into the holding register and the toggle flips. The core sees the
toggle two to three core cycles later. The holding register is stable for
the remaining 8 BCLKs of the slot (650 ns, 32 core cycles).

Sample writer
~~~~~~~~~~~~~

Besides the slot record the crossing carries two bits: the slot belongs to
a valid frame, and a slip happened since the previous slot. No slot for
192 core cycles while ``audio_valid`` is high counts as a missing slot.

The core tags each received slot with the current media count. Slots of
frame ``m`` reach the core between tick ``m`` + 1.6 µs and tick ``m + 1``
- 0.26 µs even at the 8-cycle slip limit, so the tag is exact. For slot
``s`` of sample ``m`` the writer issues two bank writes to all 16 banks at
once: address ``{m[6:0], 1'b0, s}`` with lane ``2b``'s sample for bank
``b``, then ``{m[6:0], 1'b1, s}`` with lane ``2b+1``'s.

When slot 7 of a frame has been written, ``written_mc`` takes that frame's
media count. After an alignment (and after reset, a jump tick or an audio
domain reset, all of which force a re-alignment) ``audio_valid`` stays low
until the first valid frame is written completely. Then ``valid_from``
takes that frame's media count and ``audio_valid`` rises in the same cycle,
which is before tick ``valid_from + 1``. A slip, a missing slot, a frame
counter that does not advance by one, a lost audio clock, or an audio reset
drops ``audio_valid``.

.. list-table:: ``sample_writer`` outputs (core domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bank_wr_valid``
     - 1
     - write all banks this cycle
   * - ``bank_wr_addr``
     - 11
     - ``{m[6:0], half, slot}``
   * - ``bank_wr_data``
     - 16 × 24
     - per bank
   * - ``audio_valid``
     - 1
     - samples from ``valid_from`` on are being written
   * - ``valid_from``
     - 32
     - first valid sample since the last resume
   * - ``written_mc``
     - 32
     - last completely written frame
   * - ``slip_event``, ``audio_lost_event``
     - 1
     - one-cycle events for status and interrupt

Sample store and crossbar
-------------------------

Bank ``b`` holds channels ``16b`` to ``16b + 15``, 128 samples deep, in
2048 words of 27 bits (three 2K×9 blocks). Channel ``c`` sample ``m`` is at
bank ``c[7:4]``, address ``{m[6:0], c[3:0]}``, bits 23:0. Bits 26:24 are
written as zero.

Each engine has one read port on the crossbar:

.. list-table:: Crossbar read port, per engine
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_req_valid``
     - in
     - 1
     - request held until accepted
   * - ``rd_req_channel``
     - in
     - 8
     - channel
   * - ``rd_req_index``
     - in
     - 7
     - ``m mod 128``
   * - ``rd_req_port``
     - in
     - 1
     - egress port of the frame being built
   * - ``rd_req_order``
     - in
     - 8
     - dispatch order of the job, smaller is older in serial arithmetic
   * - ``rd_req_ready``
     - out
     - 1
     - accepted this cycle. It may depend on ``rd_req_valid`` in the same cycle, and ``rd_req_valid`` never depends on it
   * - ``rd_rsp_valid``
     - out
     - 1
     - ``XBAR_READ_LATENCY`` cycles after acceptance, in order
   * - ``rd_rsp_data``
     - out
     - 24
     - the sample

Both ports of every bank serve reads. A bank write takes port A for its
cycle. Each cycle and bank: when requests of both egress ports are waiting,
each egress port gets one bank port, and within a port the oldest job
wins. When only one egress port is waiting, its two oldest jobs get the two
bank ports. A port whose request lost is served first in the next cycle on
the same bank, so no engine starves.

The crossbar grants in the request cycle, registers the grant, drives the
bank address in the next cycle, registers the block output beside the
bank, and returns the data through an AND-OR of the 32 bank ports. A
request accepted in the cycle of ``bank_wr_valid`` returns the old word. A
request for the address being written in the next cycle is held one cycle,
because the two would collide inside the block RAM. ``rd_req_ready`` is
low during reset and in the first cycle after it. Equal ``rd_req_order``
goes to the lower engine number. An egress port loses only in a write
cycle with both ports waiting, so the favoured port alternates per bank at
each such cycle, port 0 first after reset.

Flows and the flow table
------------------------

Each flow has a shadow configuration written by the host, two active
generations, and live state. A host write to any word of flow ``f``'s
shadow sets ``pending[f]``. Writing ``FLOW_COMMIT`` turns every pending
flow into a commit request. Commit requests are applied per flow at a
packet boundary, as below.

.. list-table:: Flow configuration (``flow_config_t``)
   :header-rows: 1

   * - Field
     - Width
     - Range and meaning
   * - ``enable``
     - 1
     -
   * - ``port``
     - 1
     - egress port
   * - ``packet_time``
     - 6
     - ``P``, a divisor of 48000 from 6 to 48: 6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48
   * - ``channels``
     - 4
     - ``C``, 1 to 8
   * - ``offset``
     - 6
     - packet boundaries are the ``n`` with ``n mod P = offset mod P``
   * - ``payload_type``
     - 7
     - RTP PT
   * - ``dscp``
     - 6
     -
   * - ``ttl``
     - 8
     -
   * - ``initial_seq``
     - 16
     - sequence number of the first packet after activation
   * - ``channel_map``
     - 8 × 8
     - ``channel_map[j]`` is the channel carried in position ``j``
   * - ``dst_mac``
     - 48
     -
   * - ``dst_ip``
     - 32
     -
   * - ``src_udp_port``, ``dst_udp_port``
     - 16, 16
     -
   * - ``ssrc``
     - 32
     -

A commit with ``P`` or ``C`` out of range is refused for that flow, which
keeps its previous configuration and sets ``FLOW_ERROR``.

Calendar
~~~~~~~~

The calendar is a 64-slot wheel of 256-bit flow masks. An active flow has
exactly one wheel entry: the due tick ``T`` of its next packet, with a skip
bit. At the tick pulse for ``t`` the calendar processes slot ``(t + 1) mod
64``, the flows due at ``T = t + 1``. For each flow in the slot, in flow
order:

1. The packet ``(n = T - P, P)`` is *sent* when the flow is enabled, its
   entry has no skip bit, ``audio_valid`` is high, ``T ≥ valid_from + 2``,
   and the port's link is up. A sent packet is inserted into its port's
   heap with the flow's current generation. Otherwise it is skipped and
   uses no sequence number.
2. The next entry is made. Without a commit request it is ``T + P``. With
   one, the shadow is copied into the other generation and becomes
   current, unless the other generation still has an undispatched packet,
   in which case the request waits for the next boundary. The next
   boundary is then the smallest ``n' ≥ T`` with ``n' mod P' = offset' mod
   P'``. If ``n' = T`` the next entry is ``T + P'``. Otherwise it is ``n'``
   with the skip bit, so no sample is sent twice and the packet already in
   the heap keeps its old length, packet time and map. A commit with
   ``enable = 0`` removes the flow after this packet.

A commit request for an inactive flow with ``enable = 1`` activates it at
the next tick pulse ``t``: its entry is the smallest ``n0 ≥ t + 2`` with
``n0 mod P = offset mod P``, with the skip bit, so its first packet is
``(n0, P)`` due at ``n0 + P``. ``n0 - t`` is at most ``P + 1``, so every
entry is less than 64 ticks ahead. The boundary test uses
``tick_in_second``, which is exact because ``P`` divides 48000.

A jump tick ``t`` makes every active flow's entry anew in the same way, as
the smallest ``n0 ≥ t + 2`` on the flow's boundaries with the skip bit,
keeping the sequence state. Packets already in a heap are dispatched as
usual. The slot of a wheel entry is its due tick modulo 64, and a slot may
be processed by scanning the flows' entries instead of a mask, provided the
processing of a tick's flows, in flow order, ends within 300 cycles of the
tick pulse and the heap inserts within 600.

The calendar keeps for each wheel slot and port the wire time of the
packets inserted for it, in core cycles (``ceil(2 × wire_bytes / 5)``),
decremented as they are dispatched. When a slot's sum on a port exceeds
``OVERLOAD_LIMIT`` (default 1145 cycles, 22.9 µs), ``OVERLOAD`` of the port
is set and the interrupt raised. The hardware still sends.

Heaps and dispatch
~~~~~~~~~~~~~~~~~~

Each port has its own heap of up to 256 entries ``{T, wire_bytes, flow,
generation}``. The heap orders by due tick, then shorter frame first, then
lower flow number. All frames due at one tick share the deadline ``D + 25
µs``, so on one port this is earliest-deadline-first, and shortest-first
inside a batch gets the line busy soonest.

The latest start of a port's head entry is ``tick_cycle(T) + 1250 -
remaining(T, port)``, where ``remaining`` is the slot's wire-time sum still
undispatched, head included. The dispatcher takes the head with the
earlier latest start among the ports whose heap is non-empty and which
hold fewer than four of the eight frame buffers. Equal latest starts
alternate ports. A head is dispatched only when a buffer is free. The
buffer is taken from the engine with the fewest jobs, lower engine number
first. A head whose oldest sample is more than ``128 - P - 2`` ticks old is
dropped instead, counted and flagged.

Each heap takes one insert or one pop every two cycles at least. A tick
with every flow due (256 inserts) is processed within one tick period. The
heads due at ``T = t + 1`` are offered only once both ports' inserts for
that tick are done, so the per-port order holds and equal latest starts
meet at the same moment. ``tick_cycle`` of a head is taken as the current
tick's cycle plus 1042 cycles per tick of distance, clamped to 127 ticks.
A packet that finds its heap full is skipped, uses no sequence number and
is counted as stale. The stale check is made when a buffer has been
reserved for the head, because it needs the packet's ``P``.

Dispatch builds a job for the engine:

.. list-table:: ``engine_job_t``
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``buffer``
     - 1
     - which of the engine's two buffers
   * - ``flow``
     - 8
     -
   * - ``order``
     - 8
     - dispatch counter, for the crossbar
   * - ``first_mc``
     - 32
     - ``n``, the RTP timestamp
   * - ``seq``
     - 16
     - RTP sequence number
   * - ``cfg``
     - ``flow_config_t``
     - the packet's generation of the configuration

Sequence numbers
~~~~~~~~~~~~~~~~

Live state per flow holds ``seq_sent`` and ``in_flight`` (0 to 4, because
under overload one flow can hold all four of its port's buffers). A job
gets ``seq = seq_sent + in_flight`` and increments ``in_flight``. When the
egress starts the frame, ``seq_sent`` advances and ``in_flight`` drops.
When a frame is discarded, ``in_flight`` drops alone. So a flow's sequence
number advances only when its frame starts, and a discarded frame leaves no
gap. A flow's frames all go to one port, in heap order, so they start in
sequence order. Activation sets ``seq_sent`` to ``initial_seq``.

Packet engines
--------------

An engine gathers samples in frame order, sample 0 to ``P - 1``, channel
position 0 to ``C - 1`` within each. While ``audio_valid`` is high it waits
before reading sample ``m`` until ``written_mc`` has reached ``m``. An
engine never waits while ``audio_valid`` is low. A sample it cannot read is
sent as zero without a read:

* a sample below ``valid_from``;
* while ``audio_valid`` is low, a sample that ``written_mc`` has not
  reached.

A job is dispatched during the tick before its due tick, so all but the
last sample are gathered before ``D`` and only ``C`` reads and the header
remain after it. An engine holds two jobs, one per buffer. When the job in
progress waits for a sample, the engine works on the other job if that one
can proceed, older job first.

During a loss ``written_mc`` holds the last frame written before it, so a
job in flight at an audio loss or a jump completes at once. Its samples are
correct up to that frame and zero after it, and it keeps its sequence
number. Samples written before the loss are still read.

The UDP checksum is summed on the fly. After the last sample the engine
writes the headers in front of the payload and reports the frame ready
with its length.

Frame format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0–5
     - destination MAC
     - ``dst_mac``
   * - 6–11
     - source MAC
     - port register ``PORT_MAC``
   * - 12–13
     - EtherType
     - 0x0800
   * - 14
     - version, IHL
     - 0x45
   * - 15
     - DSCP, ECN
     - ``dscp << 2``
   * - 16–17
     - total length
     - ``40 + 3 P C``
   * - 18–19
     - identification
     - 0
   * - 20–21
     - flags, fragment
     - 0x4000 (DF)
   * - 22
     - TTL
     - ``ttl``
   * - 23
     - protocol
     - 17
   * - 24–25
     - header checksum
     - RFC 791
   * - 26–29
     - source IP
     - port register ``PORT_IP``
   * - 30–33
     - destination IP
     - ``dst_ip``
   * - 34–35, 36–37
     - UDP ports
     - ``src_udp_port``, ``dst_udp_port``
   * - 38–39
     - UDP length
     - ``20 + 3 P C``
   * - 40–41
     - UDP checksum
     - RFC 768 with the pseudo-header, 0xFFFF where the sum is 0
   * - 42
     - V, P, X, CC
     - 0x80
   * - 43
     - M, PT
     - ``payload_type``
   * - 44–45
     - sequence
     - ``seq``
   * - 46–49
     - timestamp
     - ``first_mc``
   * - 50–53
     - SSRC
     - ``ssrc``
   * - 54–
     - payload
     - sample ``k``, position ``j`` at ``54 + 3 (k C + j)``, big-endian 24-bit

Multi-byte fields are big-endian. The frame is ``54 + 3 P C`` bytes before
the FCS, never below 60 because ``P ≥ 6``. On the wire it takes ``78 + 3 P
C`` bytes with preamble, FCS and the 12-byte gap.

Frame buffers
~~~~~~~~~~~~~

Each buffer is a 512 × 36 memory with its own read port. The frame starts
at byte 2 of word 0, so the payload starts at a word boundary (byte 56).
Byte ``k`` of a word is bits ``31 - 8k`` to ``24 - 8k``. Bits 35:32 are
unused. Buffer ``2 e + b`` is buffer ``b`` of engine ``e``. The read port
has one cycle of latency.

.. list-table:: ``packet_engine`` ports besides the crossbar
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``job_valid``, ``job_ready``, ``job``
     - in, out, in
     - job hand-over
   * - ``audio_valid``, ``valid_from``, ``written_mc``
     - in
     - from the sample writer
   * - ``frame_ready[1:0]``, ``frame_length[1:0]``
     - out
     - one-cycle pulse per buffer with the length in bytes (11 bits), FCS excluded
   * - ``buf_rd_addr[1:0]``, ``buf_rd_data[1:0]``
     - in, out
     - per buffer, 9-bit address, 32-bit data
   * - ``buffer_release[1:0]``
     - in
     - the egress has read the buffer out or discarded it

Audio egress
------------

At dispatch the scheduler pushes a token ``{buffer, flow, T}`` into the
egress queue of the frame's port (depth 8). The egress takes tokens in
order. It waits for the head's buffer to be reported ready, then reads
the buffer one word per cycle into the transmit bridge, with ``sop``,
``eop`` and the byte count. When the first word enters the bridge it
reports ``frame_started(flow)``. After the last word it releases the
buffer. The egress counts a frame late when its estimated last payload
byte, the cycle of its first word plus its wire time in core cycles plus
the bridge and MAC latency (``EGRESS_LATENCY``, 40 cycles), falls after
``tick_cycle(T) + 1250``.

A frame whose due tick belongs to the count before a jump is not judged,
because the tick times of that count are gone. The egress takes
``tick_jump`` with the tick and keeps the count of the last jump tick. For
64 ticks after it, a frame with ``T`` below that count in serial arithmetic
is never counted late, whether it was dispatched before the jump or after
it from a heap. After a backward jump such frames compare as not yet due
and are not counted either.

When the port's link is down or its tx domain is in reset, the egress
discards: every token is taken from the queue as soon as its frame is
ready, its buffer released and ``frame_discarded(flow)`` reported.

Audio frames are the only frames built so far. The gate below belongs to
the switch and is not built yet.

Egress gate and queues
~~~~~~~~~~~~~~~~~~~~~~

Each port sends audio frames first, then PTP frames from the host, then
other host frames, then transit frames, each class from its own queue. A
non-audio frame starts only if its last byte leaves before the line must be
free for audio. That moment is the next audio batch's deadline less the
wire time of the batch up to its last payload byte (sums rounded up to
whole core cycles), less ``EGRESS_LATENCY``, less ``EGRESS_RESERVE``. The
egress looks at least two ticks ahead in the calendar's wire-time sums.

Every non-audio queue has an age limit. A frame that has waited longer is
dropped and counted, so a frame too long for any window cannot hold its
queue. This applies to host frames as well as transit frames. PTP frames
have their own queue ahead of other host frames, so a long host frame
never delays a PTP message by more than its own age limit.

.. list-table:: Age limits
   :header-rows: 1

   * - Queue
     - Default
   * - PTP
     - 1 ms
   * - other host frames
     - 2 ms
   * - transit
     - 2 ms

A port with 24 flows of 6 × 8 and 96 flows of 48 × 4 spread evenly has
four short and two long frames due every tick, 2196 bytes, 17.6 µs. No
window then exceeds about 9 µs, so a full-size host frame (12.3 µs) never
fits and is dropped at its age limit, while PTP frames (at most 126 bytes,
1 µs) still fit every window.

Transmit bridge and MAC
-----------------------

.. list-table:: ``tx_word_t``
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``data``
     - 32
     - bytes in the order of the frame buffer word
   * - ``sop``
     - 1
     - first word of a frame
   * - ``eop``
     - 1
     - last word
   * - ``lane``
     - 2
     - with ``sop``, the index of the first valid byte (2 for audio frames). With ``eop``, the index of the last valid byte. A frame is at least 60 bytes, so no word carries both

The bridge is a 32-entry ``cdc_fifo``. The MAC starts a frame when the
bridge holds its whole frame or at least 16 words, so at 200 MB/s in and
125 MB/s out it never runs dry. It sends seven 0x55, 0xD5, the frame
bytes, the FCS (IEEE 802.3 CRC-32, least significant byte first), and at
least 12 idle bytes. ``rgmii_tx`` puts each byte on TXD[3:0] as low nibble
on the rising edge of TXC and high nibble on the falling edge, with TX_CTL
carrying TX_EN on the rising and ``TX_EN xor TX_ER`` on the falling edge.
TXC is ``clk_tx90``, so data changes a quarter period before each TXC edge.

Host interface
--------------

The SPI bridge and the register map are in ``interface.rst``. Inside the
core a register bus connects ``host_regs`` to the units:

.. list-table:: Register bus
   :header-rows: 1

   * - Signal
     - Dir (at the unit)
     - Meaning
   * - ``reg_valid``
     - in
     - request, held until ``reg_ready``
   * - ``reg_write``
     - in
     -
   * - ``reg_addr``
     - in
     - 16-bit word address
   * - ``reg_wdata``
     - in
     - 32 bits
   * - ``reg_ready``
     - out
     - one cycle, ends the request. Within 32 cycles of ``reg_valid``
   * - ``reg_rdata``
     - out
     - valid with ``reg_ready`` on a read

Stated load
-----------

Per port ``p``, flows ``128 p + i``:

* ``i = 0`` to 15: ``P = 6``, ``C = 8``, offset ``floor(3 i / 8)``,
  channel ``j`` = ``(8 i + j + 128 p) mod 256``.
* ``i = 16`` to 127, ``k = i - 16``: ``P = 48``, ``C = 4``, offset
  ``floor(3 k / 7)``, channel ``j`` = ``(4 k + j + 64 + 128 p) mod 256``.

In the one-bank variant every channel above is taken modulo 16, so every
flow reads bank 0.

Other fields: ``dst_mac`` 01:00:5e:40:``p``:``i``, ``dst_ip``
239.64.``p``.``i``, UDP ports 5004 and 5004, ``ssrc`` 0x4D41_0000 + flow,
``payload_type`` 97, ``dscp`` 46, ``ttl`` 16, ``initial_seq`` ``(flow ×
1021) mod 65536``. ``PORT_MAC`` is 02:00:00:00:00:``p + 1`` and ``PORT_IP``
192.168.10.``p + 1``.

The TDM test pattern sends channel ``c`` at media count ``m`` as

.. code-block:: text

   sample(c, m) = ((c mod 256) << 16) | ((m × 40503) mod 65536)

which exercises every bit and differs between any two channels and any two
samples within 65,536.

Budgets
-------

Worst tick
~~~~~~~~~~

With the stated offsets a port has ``3, 3, 2, 3, 3, 2`` six-sample frames
and ``3, 2, 2`` forty-eight-sample frames due at successive ticks, so on
every third tick (due tick ``T`` with ``T mod 6`` of 0 or 3) both groups
give three frames: ``3 × 654 + 3 × 222 = 2628`` bytes, 21.02 µs on the
wire. Both ports reach it at the same tick.

.. list-table:: From ``D``, worst tick, one port
   :header-rows: 1

   * - Step
     - Ends at
   * - last slot handed over at the 8-cycle slip limit, crossing, bank write
     - ``D`` - 0.15 µs
   * - last ``C`` reads, checksum, header of the first frame (pre-gathered, ``C + 9`` cycles)
     - ``D`` + 0.2 µs
   * - egress, bridge start threshold, MAC and RGMII pipeline
     - ``D`` + 0.9 µs
   * - six frames back to back, up to the last payload byte
     - ``D`` + 21.9 µs
   * - margin
     - 3.1 µs

Only four buffers per port can be filled before ``D``. The fifth and sixth
frames (48 × 4) are built when the first two frames drain, at 192 reads
each (3.9 µs with the header), and are needed 9 µs and 14 µs after the
line starts.

Two 48 × 8 flows alone on a port (1230 bytes each, 19.7 µs together) are
pre-gathered up to 376 samples each and finish 0.6 µs after ``D``, so the
second frame's last payload byte leaves at about ``D`` + 21 µs.

Sample reads
~~~~~~~~~~~~

The stated load needs ``16 × 8000 × 48 + 112 × 1000 × 192 = 27.6`` million
reads a second per port, 55.3 million in all, 1.1 a cycle. Four engines
offer 4 a cycle. In the one-bank map the bank's two ports give 2 a cycle.

Bank depth
~~~~~~~~~~

A packet's oldest sample is at most ``P + 2 ≤ 50`` ticks old when read, and
its slot is rewritten 128 ticks after it was written. A packet whose
oldest sample is older than ``128 - P - 2`` ticks is dropped at dispatch.

Frame buffers
~~~~~~~~~~~~~

The largest frame is ``54 + 3 × 48 × 8 = 1206`` bytes, 302 words with the
two leading bytes, in a 512-word buffer.

Pins
----

The balls come from the Trellis database for the LFE5U-85F in the CABGA554
package and are placed by ``flow/make_lpf.py``, which writes
``constraints/aoip.lpf``.

.. list-table::
   :header-rows: 1

   * - Port of ``aoip_top``
     - Dir
     - Bank, VCCIO
     - IO_TYPE
   * - ``clk_25m``
     - in
     - 6, 2.5 V, ``LLC_GPLL0T_IN``
     - LVCMOS25
   * - ``reset_n``
     - in
     - 1, 3.3 V
     - LVCMOS33
   * - ``rgmii0_txc``, ``rgmii0_txd[3:0]``, ``rgmii0_tx_ctl``
     - out
     - 7, 2.5 V
     - LVCMOS25
   * - ``rgmii0_rxc`` (``PCLKT7_0``), ``rgmii0_rxd[3:0]``, ``rgmii0_rx_ctl``
     - in
     - 7, 2.5 V
     - LVCMOS25
   * - ``phy0_mdc``, ``phy0_mdio`` (inout), ``phy0_reset_n``
     - out
     - 7, 2.5 V
     - LVCMOS25
   * - port 1 signals, ``rgmii1_rxc`` on ``PCLKT6_0``
     -
     - 6, 2.5 V
     - LVCMOS25
   * - ``tdm_sdin[31:0]``
     - in
     - 2 and 3, 3.3 V
     - LVCMOS33
   * - ``tdm_bclk[3:0]``, ``tdm_fs[3:0]``
     - out
     - 2 and 3, 3.3 V
     - LVCMOS33
   * - ``audio_clk`` (PCLK pin), ``jc_lock``
     - in
     - 2 or 3, 3.3 V
     - LVCMOS33
   * - ``ref_48k``
     - out
     - 2 or 3, 3.3 V
     - LVCMOS33
   * - ``hr_ck``, ``hr_ck_n``, ``hr_cs_n``, ``hr_reset_n``
     - out
     - 0, 1.8 V
     - LVCMOS18
   * - ``hr_rwds``, ``hr_dq[7:0]``
     - inout
     - 0, 1.8 V
     - LVCMOS18
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1, 3.3 V
     - LVCMOS33
   * - ``spi_miso``, ``irq_n``, ``pps``
     - out
     - 1, 3.3 V
     - LVCMOS33

Bank 4 is unused. No bank holds two voltages.

Top level
---------

``aoip_top`` holds the pins, ``clock_reset`` and ``aoip_core``.
``clock_reset`` holds both PLLs, the global buffers, one ``reset_sync`` per
reset and the three clock monitors. ``aoip_core`` holds every unit and
drives the pins through the I/O wrappers ``ddr_out``, ``ddr_in`` and
``io_delay``.

.. list-table:: Between ``clock_reset`` and ``aoip_core``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``clk_core``, ``clk_tx``, ``clk_tx90``, ``clk_hram``, ``clk_hram90``, ``clk_audio``, ``clk_rx0``, ``clk_rx1``
     - ``clock_reset``
     - clocks
   * - ``rst_host_n``
     - ``clock_reset``
     - core domain, from the pin and PLL lock only, for ``spi_slave`` and ``host_regs``
   * - ``rst_core_n``, ``rst_audio_n``, ``rst_tx0_n``, ``rst_tx1_n``, ``rst_rx0_n``, ``rst_rx1_n``, ``rst_hram_n``
     - ``clock_reset``
     - each synchronized to its own clock
   * - ``host_reset[6:0]``
     - ``aoip_core``
     - ``CONTROL`` bits, core domain
   * - ``clock_status[4:0]``
     - ``clock_reset``
     - PLL 0 lock, PLL 1 lock, audio, rx0, rx1 clock present, core domain

A clock monitor counts both edges of one bit of a free-running counter in
the monitored domain, synchronized into the core domain, over windows of
256 core cycles. The bit toggles at 6.1 MHz (bit 1 of the audio clock's
counter) or 7.8 MHz (bit 3 for rx), well below the core's sampling rate,
which gives 62.9 and 80 edges a window. The clock is present while a
window holds at least a quarter of that (15 and 20), and counts as back
after four consecutive such windows (20 µs, about 500 audio cycles). A
missing clock holds its domain in reset. The counter is reset from the
reset pin alone, never from the domain reset it controls, so a monitor
always sees its clock and a four-state simulation starts known.
